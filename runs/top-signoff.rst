First top sign-off
==================

``signoff run signoff/ntd_top.toml -j4 --record`` ran in full on the final layout of run ``top-base`` (:doc:`top-route`) with the views of run ``lane-base``. It took 112 minutes, most of them in ``drc``, which checked 404 of the die's 2,016 windows of 10 um. The verdict was::

    SIGNOFF FAIL ntd_top (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks, electrical, levels

Before this run, a partial run had failed ``structure`` on bits 31:16 of ``cfg_wdata`` (unread) and ``cfg_rdata`` (constant) and ``crossings`` on the register port, whose entries were missing. The registers are 16 bits wide, so those bits are listed under ``[[allow]]``, and the synchronizers, resets and held register-port data under ``[[crossing]]``. Both checks passed in the full run.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
     - Cause
   * - timing
     - setup, func
     - SS -904.3 ps (456 endpoints, TNS -145 ns), TT -684.3 ps, FF -553.8 ps
     - job bus to ``u_lane3`` routed round through the bus strip on M2 and M3
   * - timing
     - output setup, func
     - SS -190.3 ps, TT -72.4 ps, FF -3.1 ps, at ``scan_out[16]``
     - the chain's last flop in bank 4, 400 um from the west edge, against the request port's 380 ps that the configuration gives scan outputs in func
   * - timing
     - hold, func and shift
     - SS -85.1 ps, TT -119.1 ps, FF -138.1 ps (146 endpoints in func)
     - merge registers behind the leaf buffer with 505 ps of input slew
   * - timing
     - port skew, func
     - SS 250.3 ps, TT 223.0 ps, FF 207.0 ps against 47.2 ps
     - the same leaf, ``u_merge/tex_data[44]`` at 777 ps against a mean of 527 ps
   * - electrical
     - slew and capacitance
     - 643 pins over 320 ps at SS (worst 1.22 ns), one pin at 95.3 fF against 92.2 fF
     - no repair after global routing
   * - layout
     - lvs shorts
     - 46 shorts between lane pins
     - lane abstract left a ring of 0.3 um free over routed pin metal (:doc:`top-trunk`)
   * - decks
     - drc
     - 16 markers in 6 rules (M3.S.6, M4.S.2, M5.S.2, V2.S.1, V2.S.2, V4.S.1-2-3), all at y = 142.7 um
     - the same ring, along the lanes' north edge
   * - power
     - ir
     - VDD 3.99% (27.9 mV), VSS 4.36% (30.5 mV) against 1.6%, both at ``u_lane3``
     - no IR fix made yet (:doc:`top-ir-probe`)
   * - levels
     - levels
     - the lane's own report says FAIL
     - the lane's misses (:doc:`lane-signoff`)

Every other check passed: lock, design, size, structure, equiv (6 items), rtl, placement, coverage, crossings, parasitics, corners, bench (15 runs), grid, macros, constrained, exceptions, sdc, power (302 mW on the workload, 275 mW of it in the lanes and banks), gatesim (22 runs), routing and mutants. The mutants check keeps one survivor at this level, the lane array's reset of its stage flags, which only a core reset shorter than the specified 16 cycles would show.
