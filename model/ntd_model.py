#!/usr/bin/env python3

import random
import sys

LEVELS = 8
BANKS = 8
BANK_WORDS = 256
WORD_ENTRIES = 8
SLOTS = 4
IMAGE_WORDS = 32
WEIGHT_MEMORY_WORDS = 64

# low 11 bits of 2654435761 and 805459861
HASH_Y = 433
HASH_LEVEL = 1941

SCALE_RESET = tuple(16 << level for level in range(LEVELS))
SLOT_SELECT_RESET = 0xE4
STATUS_IDLE = 0x100

ADDRESS_SLOT_SELECT = 8
ADDRESS_STATUS = 9

SHIFT_FIELDS = 0x1F1F1F

TABLE_FILL_END = 0x800
WEIGHT_FILL_END = 0x880

# layer shape: first word, words, inputs, neurons, output range
LAYERS = (
    (0, 16, 32, 16, -128, 127),
    (16, 8, 16, 16, -128, 127),
    (24, 4, 16, 8, 0, 255),
)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def split_request(request):
    u = field(request, 0, 15)
    v = field(request, 15, 15)
    material = field(request, 30, 2)
    tag = field(request, 32, 8)
    return u, v, material, tag


def make_request(u, v, material, tag):
    return (tag << 32) | (material << 30) | (v << 15) | u


def level_cell(u, v, scale):
    pu = u * scale
    pv = v * scale
    return field(pu, 15, 16), field(pu, 7, 8), field(pv, 15, 16), field(pv, 7, 8)


def corner_index(x, y, level):
    bank = ((level & 1) << 2) | ((y & 1) << 1) | (x & 1)
    h = ((x >> 1) ^ (HASH_Y * (y >> 1)) ^ (HASH_LEVEL * level)) & 0x7FF
    return bank, h >> 3, h & 7


def level_corners(u, v, scale, level):
    """Corners of one level as (dx, dy, bank, word, entry), with the fractions."""
    cx, fx, cy, fy = level_cell(u, v, scale)
    corners = []
    for dy in (0, 1):
        for dx in (0, 1):
            x = (cx + dx) & 0xFFFF
            y = (cy + dy) & 0xFFFF
            corners.append((dx, dy) + corner_index(x, y, level))
    return corners, fx, fy


def interpolate(c00, c10, c01, c11, fx, fy):
    a0 = c00 * (256 - fx) + c10 * fx
    a1 = c01 * (256 - fx) + c11 * fx
    return (a0 * (256 - fy) + a1 * fy + 32768) >> 16


def clamp(value, low, high):
    return max(low, min(high, value))


def image_fill_address(slot, index):
    """Fill address of word index (0 to 27 for W0 to W27, 28 to 31 for B0 to B3)."""
    if index < 28:
        return 0x800 + 32 * slot + index
    return 0x800 + 32 * (slot ^ 2) + index


def fill_address_slot(address):
    offset = address - TABLE_FILL_END
    if field(offset, 0, 5) < 28:
        return field(offset, 5, 2)
    return field(offset, 5, 2) ^ 2


def network(x, image):
    """Run the three layers on 32 features with one slot image of 32 words."""
    shifts = [field(image[31], 8 * layer, 5) for layer in range(3)]
    bias_words = image[28:31]
    inputs = list(x)
    for layer, (first, words, _, neurons, low, high) in enumerate(LAYERS):
        sums = [0] * neurons
        for t in range(words):
            word = image[first + t]
            for column in range(32):
                group = column >> 3
                j = column & 7
                weight = signed(field(word, 8 * column, 8), 8)
                if layer < 2:
                    z = inputs[2 * t + (group & 1)]
                    neuron = 8 * (group >> 1) + j
                else:
                    z = inputs[4 * t + group]
                    neuron = j
                sums[neuron] += weight * z
        outputs = []
        for neuron, total in enumerate(sums):
            assert -(1 << 31) <= total < (1 << 31)
            bias = signed(field(bias_words[layer], 16 * neuron, 16), 16)
            outputs.append(clamp((total >> shifts[layer]) - bias, low, high))
        inputs = outputs
    return inputs


def pack_image(weights, biases, shifts, spare=0):
    """Build the 32 image words from weights[layer][neuron][input], biases[layer][neuron] and shifts.

    spare fills the unused bits of B2 and B3, which the decoder must ignore.
    """
    image = [0] * IMAGE_WORDS
    for layer, (first, words, _, neurons, _, _) in enumerate(LAYERS):
        for t in range(words):
            word = 0
            for column in range(32):
                group = column >> 3
                j = column & 7
                if layer < 2:
                    i = 2 * t + (group & 1)
                    neuron = 8 * (group >> 1) + j
                else:
                    i = 4 * t + group
                    neuron = j
                word |= (weights[layer][neuron][i] & 0xFF) << (8 * column)
            image[first + t] = word
        word = 0
        for neuron in range(neurons):
            word |= (biases[layer][neuron] & 0xFFFF) << (16 * neuron)
        image[28 + layer] = word
    image[30] |= field(spare, 128, 128) << 128
    image[31] = spare & ~SHIFT_FIELDS & ((1 << 256) - 1)
    for layer in range(3):
        image[31] |= (shifts[layer] & 0x1F) << (8 * layer)
    return image


class Decoder:
    """Table, weight memories and registers of the block, as seen from its ports."""

    def __init__(self):
        self.table = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.weights = [[0] * WEIGHT_MEMORY_WORDS for _ in range(2)]
        self.scales = list(SCALE_RESET)
        self.slot_select = SLOT_SELECT_RESET

    def fill(self, address, data):
        if address < TABLE_FILL_END:
            self.table[field(address, 8, 3)][field(address, 0, 8)] = data
        elif address < WEIGHT_FILL_END:
            self.weights[field(address, 6, 1)][field(address, 0, 6)] = data

    def write_register(self, address, value):
        if address < LEVELS:
            self.scales[address] = value & 0xFFFF
        elif address == ADDRESS_SLOT_SELECT:
            self.slot_select = value & 0xFF

    def read_register(self, address):
        if address < LEVELS:
            return self.scales[address]
        if address == ADDRESS_SLOT_SELECT:
            return self.slot_select
        if address == ADDRESS_STATUS:
            return STATUS_IDLE
        return 0

    def slot(self, material):
        return field(self.slot_select, 2 * material, 2)

    def image(self, slot):
        high = slot >> 1
        base = 32 * (slot & 1)
        words = [self.weights[high][base + k] for k in range(28)]
        words += [self.weights[1 - high][base + 28 + k] for k in range(4)]
        return words

    def entry(self, bank, word, entry):
        return field(self.table[bank][word], 32 * entry, 32)

    def features(self, u, v):
        x = []
        for level in range(LEVELS):
            corners, fx, fy = level_corners(u, v, self.scales[level], level)
            entries = {(dx, dy): self.entry(bank, word, entry) for dx, dy, bank, word, entry in corners}
            for k in range(4):
                c = {key: signed(field(value, 8 * k, 8), 8) for key, value in entries.items()}
                x.append(interpolate(c[0, 0], c[1, 0], c[0, 1], c[1, 1], fx, fy))
        return x

    def bank_counts(self, request):
        u, v, _, _ = split_request(request)
        counts = [0] * BANKS
        for level in range(LEVELS):
            corners, _, _ = level_corners(u, v, self.scales[level], level)
            for corner in corners:
                counts[corner[2]] += 1
        return counts

    def texel(self, request):
        u, v, material, tag = split_request(request)
        y = network(self.features(u, v), self.image(self.slot(material)))
        value = tag << 64
        for n, channel in enumerate(y):
            value |= channel << (8 * n)
        return value


def bank_report(decoder, requests):
    """Check that every texel reads exactly four entries from each bank."""
    uneven = [r for r in requests if decoder.bank_counts(r) != [4] * BANKS]
    if uneven:
        return False, "bank check: %d of %d texels read a bank other than 4 times, first request 0x%010x" % (
            len(uneven), len(requests), uneven[0])
    return True, "bank check: all %d texels read exactly 4 entries from each of the 8 banks" % len(requests)


def main():
    generator = random.Random(7)
    decoder = Decoder()
    requests = []
    for _ in range(200):
        for level in range(LEVELS):
            decoder.scales[level] = generator.randrange(1 << 16)
        for _ in range(100):
            requests.append(make_request(generator.randrange(1 << 15), generator.randrange(1 << 15), 0, 0))
        passed, message = bank_report(decoder, requests[-100:])
        if not passed:
            print(message)
            return 1
    print("bank check: all %d texels over 200 random scale sets read exactly 4 entries from each of the 8 banks"
          % len(requests))
    return 0


if __name__ == "__main__":
    sys.exit(main())
