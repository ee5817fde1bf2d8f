import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ntd_model  # noqa: E402


class InterpolationTest(unittest.TestCase):

    def test_worked_level(self):
        # a0 = 3200, a1 = -3200, exact value 6.25
        self.assertEqual(ntd_model.interpolate(10, 20, -30, 40, 64, 64), 6)

    def test_halves_round_upward(self):
        self.assertEqual(ntd_model.interpolate(1, 0, 0, 0, 128, 0), 1)
        self.assertEqual(ntd_model.interpolate(-1, 0, 0, 0, 128, 0), 0)

    def test_extremes_need_no_clamp(self):
        self.assertEqual(ntd_model.interpolate(127, 127, 127, 127, 255, 255), 127)
        self.assertEqual(ntd_model.interpolate(-128, -128, -128, -128, 1, 255), -128)


class HashTest(unittest.TestCase):

    def test_worked_corner(self):
        # level 3 at its reset scale 128: cell (64, 32), h = 32 ^ 784 ^ 1727 = 1423
        corners, fx, fy = ntd_model.level_corners(0x4000, 0x2000, 128, 3)
        self.assertEqual((fx, fy), (0, 0))
        self.assertEqual(corners[0], (0, 0, 4, 177, 7))
        self.assertEqual(corners[3], (1, 1, 7, 177, 7))

    def test_largest_cell(self):
        # 0x7FFF x 0xFFFF = 0x7FFE8001, so the cell index never reaches 0xFFFF
        cx, fx, cy, fy = ntd_model.level_cell(0x7FFF, 0x7FFF, 0xFFFF)
        self.assertEqual((cx, fx), (0xFFFD, 0x00))
        corners, _, _ = ntd_model.level_corners(0x7FFF, 0x7FFF, 0xFFFF, 0)
        self.assertEqual([corner[2] for corner in corners], [3, 2, 1, 0])


class NetworkTest(unittest.TestCase):

    def worked_image(self):
        image = [0] * 32
        image[0] = (0xFD << 64) | 0x02
        image[16] = 0xF9 << 24
        image[24] = 20 << 232
        image[28] = 5
        image[29] = 0xFFFE << 48
        image[30] = 0xFF9C << 80
        image[31] = 0x020001
        return image

    def test_worked_neurons(self):
        # h1[0] = (20 - 12 >> 1) - 5 = -1, h2[3] = 7 + 2 = 9, y[5] = (180 >> 2) + 100 = 145
        x = [10, 4] + [0] * 30
        self.assertEqual(ntd_model.network(x, self.worked_image()), [0, 0, 0, 0, 0, 145, 0, 0])

    def test_pack_matches_layout(self):
        weights = [[[0] * inputs for _ in range(neurons)] for _, _, inputs, neurons, _, _ in ntd_model.LAYERS]
        biases = [[0] * neurons for _, _, _, neurons, _, _ in ntd_model.LAYERS]
        weights[0][0][0] = 2
        weights[0][0][1] = -3
        weights[1][3][0] = -7
        weights[2][5][3] = 20
        biases[0][0] = 5
        biases[1][3] = -2
        biases[2][5] = -100
        self.assertEqual(ntd_model.pack_image(weights, biases, [1, 0, 2]), self.worked_image())

    def test_output_clamps(self):
        image = self.worked_image()
        image[30] = 0x7FFF << 80
        x = [10, 4] + [0] * 30
        self.assertEqual(ntd_model.network(x, image)[5], 0)


class FillMapTest(unittest.TestCase):

    def test_image_addresses(self):
        self.assertEqual(ntd_model.image_fill_address(2, 0), 0x840)
        self.assertEqual(ntd_model.image_fill_address(2, 28), 0x81C)
        self.assertEqual(ntd_model.image_fill_address(0, 31), 0x85F)
        self.assertEqual(ntd_model.fill_address_slot(0x85F), 0)
        self.assertEqual(ntd_model.fill_address_slot(0x87B), 3)
        self.assertEqual(ntd_model.fill_address_slot(0x87C), 1)

    def test_image_reads_back(self):
        decoder = ntd_model.Decoder()
        for slot in range(4):
            for index in range(32):
                decoder.fill(ntd_model.image_fill_address(slot, index), 100 * slot + index)
        for slot in range(4):
            self.assertEqual(decoder.image(slot), [100 * slot + index for index in range(32)])

    def test_discarded_words(self):
        decoder = ntd_model.Decoder()
        decoder.fill(0x880, 1)
        decoder.fill(0xFFF, 1)
        self.assertEqual(decoder.weights, [[0] * 64, [0] * 64])


if __name__ == "__main__":
    unittest.main()
