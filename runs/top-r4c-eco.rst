Top ECO on the final lane
=========================

Run ``top-r4c-signoff-2`` left the top open on setup at SS (-76.1 ps, the fill bus to ``u_lane3``), hold (-30.3 ps, ``scan_in[17]``), 24 pins over the slew limit on the result-bus hops, 17 clock pins over 60 ps at TT, and, in the own clock check, the skew across levels at 120.3 ps. The ECO of ``top-r4-eco``, which was to repair them, had stopped at its new global route with 32 overflows. This run repeats that ECO on the routed ``top-r4c`` with the views of the signed-off lane (``lane-input-eco``) and three changes.

Changes
-------

Clock pins far from their leaf. The 17 clock pins over 60 ps at TT were registers of ``g_bank[7]`` that hung 69 to 94 um from their buffer ``clkbuf_4_11__f_clktrunk_head3_clk``. The ECO moves each register clock pin over 62 ps at SS to the nearest leaf net of the same tree whose pins all lie under that limit (``flow/common/eco.tcl``).

Early clock nets. The top's tree clocked the bank columns of ``head3`` and several leaves of ``head2`` at 459 to 487 ps at SS, while its result stages reach about 580 ps, so that the spread across levels was 120.3 ps against 100 ps. The ECO now puts a ``BUFx2_ASAP7_75t_R`` in front of the leaf buffer of each net of ``clk`` whose registers or SRAM clock pin arrive before 487 ps on average, one more a round, and extracts again after each round (``flow/common/clock_window.tcl``). A trial on ``top-r4c`` placed 121 buffers on 61 nets in four rounds.

Global route. The new global route may end with overflow, which the detailed router is left to clear (``TOP_ECO_ALLOW_CONGESTION``). The trunk's supply pins are tied before the database is written, since ``global_connect`` passes over its dont_touch buffers.

Run
---

``top-r4c-eco`` ran on 8 threads. Extraction of ``top-r4c`` with the lane's new views read setup at SS -62.6 ps, still on the fill bus to ``u_lane3`` (the lane's view asks about 75 ps of setup at ``wfill_data``, behind hold buffers that the lane's flow put on those inputs after its tree), and hold -35.1 ps. The ECO moved 17 clock pins (63.6 to 69.0 ps at SS) to ``clknet_4_13__leaf_clktrunk_head3_clk`` and ``clknet_4_15__leaf_clktrunk_head3_clk``, placed 122 delay buffers on 61 nets in five rounds with no net left before 487 ps, then inserted 38 slew buffers, 193 setup buffers and about 780 hold buffers (971 endpoints) and resized 1,774 cells. It ended at -161.2 ps of setup and +15.0 ps of hold on the placement estimate with 1.8 times the signal wire capacitance for the changed nets. The new global route took 7 minutes with no overflow, and detailed routing 48 minutes 34 seconds at a peak of 29.0 GB, with no other route beside it, and ended with no marker. The flow's final report read setup at SS -28.3 ps (TNS -0.18 ns) and hold at TT -31.9 ps.

The sign-off run ``top-r4c-eco-signoff`` on its final database, with the lane signed off by ``lane-input-eco-signoff-2``, read:

::

    PASS  levels       1 of 1 items passed
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.028281 ns (at least 0), g_result[3].u_stage/held_data[8]$_DFFE_PP_/QN to u_merge/tex_data[8]$_DFFE_PP_/D; 13 of 10494 endpoints miss, by 0.1798 ns in all
            fail hold/func/TT: -0.031464 ns (at least 0), g_bank[4].u_bank/selected_lane[3]$_SDFF_PN0_/QN to g_bank[6].u_bank/selected_lane[3]$_SDFF_PN0_/SI; 1 of 10490 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 36 pins over; worst u_merge/wire34062/A 0.6923 ns (at most 0.32), u_merge/wire34073/A 0.6366 ns (at most 0.32)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 62.249 ps (at most 60), g_bank[7].u_bank/selected_data[12]$_DFF_P_/CLK; 5 of 2813 pins over
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3302 s
    FAIL  record       18 of 21 items passed
            fail cell_area_um2: 5247.9, recorded as 5126.7 (within 103)
            fail power_mw: 321.89, recorded as 107.97 (within 2.16)
            fail setup_slack_ns: -0.028281, recorded as -0.076075 (within 0.0189)
    SIGNOFF FAIL ntd_top (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every other group passed, among them bench, coverage, mutants, equiv, gatesim, grid, lvs and routing. The pending rows still described ``top-r4c-signoff`` when it ran; they now describe this run. The record group compares with the figures that ``top-r4c-signoff-2`` wrote to ``runs/signoff.csv``. Its power of 107.97 mW was read while the lane's own report folder was being emptied by the lane's run, and this run reads 321.89 mW with the lane's report in place (302 mW in ``top-signoff``, the first complete run); the cause of the earlier figure was not traced further. The top was signed off again with the rows renewed and ``--record`` (``top-r4c-eco-signoff-2``, below).

The drop analysis read 0.89% on ``VDD`` and 0.86% on ``VSS`` at the virus power against 1.6% (0.76% and 0.73% on ``top-r4c``), and the DRC group found no marker beyond a stock block's rules on the 410 windows it drew.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r4c-signoff``
     - ``top-r4c-eco-signoff``
   * - setup WNS, func, SS
     - -76.1 ps (fill bus to ``u_lane3``)
     - -28.3 ps (``u_lane3``'s result stage to ``u_merge/tex_data[8]``)
   * - setup TNS, func, SS
     - -2.48 ns, 133 endpoints
     - -0.18 ns, 13 endpoints
   * - hold WNS, SS / TT / FF
     - -23.1 / -25.7 / -30.3 ps (``scan_in[17]``)
     - -30.4 / -31.5 / -29.6 ps (a bank scan path)
   * - pins over the slew limit, SS
     - 24, worst 517 ps
     - 36, worst 692 ps
   * - clock pins over 60 ps at TT
     - 17, worst 66.5 ps
     - 5, worst 62.2 ps
   * - own check, skew across levels, SS
     - 120.3 ps
     - 121.2 ps
   * - own check, flat setup at SS
     - -93.8 ps
     - -41.7 ps
   * - own check, flat hold (worst corner)
     - -27.6 ps
     - -31.6 ps

What it gained and what it broke
--------------------------------

The fill bus now passes at sign-off, and the hold miss at ``scan_in[17]`` is repaired (-6.9 ps at FF in the flat check, which the view-based sign-off does not show). Twelve of the 17 far clock pins are within the limit; the five left on the far leaf read 62.2 ps at TT once the new routes were in.

Three results fell short of the ECO's own estimates:

- The skew across levels did not move. The earliest registers of the routed top are ``g_result[2]``'s result stage at 457.7 to 470 ps, on ``clonenet_1_clktrunk_head1_clk``, the net of a clone of ``clktrunk_head1``, which the window step does not look at because its name is not that of a leaf net. The clone was first taken to come from this ECO's setup repair; it is already in the clock-tree database of ``top-r4c`` and absent from its placed one, so the repair after the flow's tree made it (:doc:`top-bands`).
- The only hold miss is a scan path from ``g_bank[4]`` to ``g_bank[6]``, whose capture clock passes three of the new delay buffers behind ``clkbuf_1_1_0_clktrunk_head2_clk`` (15 loads, 57 fF). The hold repair met it with its 15 ps margin on the placement estimate of that net; the routed net came out later.
- The result-bus hops: repair buffered 38 slew misses, and the new global route sent the buffered hops round ``u_lane0`` again, so 36 pins are over the limit, up to 692 ps at ``u_merge/wire34062/A``. Band 1 over ``u_lane0`` holds about 94 global-route tracks for 222 result wires; the hops need the band plan, not repair.

The flat check also reads the fill bus to ``u_lane3`` at -41.7 ps at SS, which sign-off through the lane's view reads as met: the view's arc at ``wfill_data`` and the flat path through the lane's hold buffers differ by more than the 4 to 6 ps that block-level hold differed by on other designs.

The second run, ``top-r4c-eco-signoff-2``, on the same database with the pending rows of this record and ``--record``, read the same figures in every group and::

    SIGNOFF OPEN ntd_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``. It ran beside the lane's second ECO attempt below, whose detailed route the kernel ended for memory; the sign-off run itself ran to its end.

Lane without its fill-input buffers
-----------------------------------

``lane-fill-pads-eco`` was the lane's ECO again from ``lane-fill``, on 7 threads, with the hold buffers on ``wfill_*`` taken off first (``flow/common/eco_inputs.tcl``): 818 were removed, the repair added 104 hold buffers and 71 setup buffers and stood at +8.3 ps of setup and +15.0 ps of hold on the estimate (``lane-input-eco``: -1.7 and +15.0). Its detailed route was stopped by hand in its first pass, 22,595 markers in, because it and the top's sign-off run together left 2 GB of memory free. It was started again beside the top's second sign-off run, with its own out-of-memory score raised so that it and not the sign-off would be ended (``lane-fill-pads-eco-2``), and the kernel ended it in its second routing pass at 24.6 GB (peak 25.1 GB). No detailed route of the lane fits beside a sign-off run of the top. It is the next step for the fill bus in the flat check, run alone, followed by a lane sign-off and a top sign-off on its views.
