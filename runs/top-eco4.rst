Top ECO by threshold swaps, and the slew at the lane pins
========================================================

The third ECO (``top-eco3-4``) routed the top from a new global route and closed everything that sign-off reads except one setup path at SS. This record covers its result, the fourth ECO stage that took the last picoseconds without routing again, and a fault in the lane's timing views that a probe of the flat timing found on the way.

Third ECO, routed
-----------------

``top-eco3-4`` ran ``make top-eco3`` on 7 threads from ``top-eco2-6``. Its repair read +21.8 ps of setup and +15.1 ps of hold on the estimate, the new global route ended with no overflow (9.2% of the tracks used, M7 1.6%), and the repair on the global routes gave +20.2 ps and +25.0 ps. Detailed routing took 62 minutes 45 seconds at a peak of 29.9 GB, alone, and ended with no marker. ``signoff run --only slack,electrical,clocks`` on it (``top-eco3-4-quick``) read::

    fail setup/func/SS: -0.008141 ns (at least 0), g_result[3].u_stage/held_data[25]$_DFFE_PP_/QN
         to u_merge/tex_data[25]$_DFFE_PP_/D; 1 of 10494 endpoints miss
    pass hold/func/FF: 0.013078 ns (at least 0)
    pass slew/func/TT: 50.9 ps (at most 60), g_result[2].u_stage/held_valid$_SDFF_PN0_/CLK
    pass slew/func/SS: 0 pins over; worst place28930/A 0.3061 ns (at most 0.32)

The three groups failed only on the pending rows for hold, slew and clock slew, under which nothing failed any more. The stronger window buffers had cleared the clock slew of ``g_result[2]``'s stage (65.2 to 50.9 ps at TT). The own clock check on this database, with the extraction of that run, passed in both modes at every corner: skew across levels 86.5 ps at SS (106.4 ps on ``top-eco2-6``), the top's port registers 31.2 ps from their mean in ``func`` (42.9 ps), insertion 531.6 ps. The own flat check failed only in ``func`` at SS, on two endpoints: ``u_merge/tex_data[25]`` at -8.7 ps and ``u_lane3/u_fetch/bank_port[1].odd_entry[11]`` at -7.4 ps.

The setup path launched at 502 ps from a register of ``u_lane3``'s result stage, behind three delay buffers that the window and the launch step had placed (``clkdelay_5336804``, ``BUFx2_ASAP7_75t_R``, then two ``BUFx6f_ASAP7_75t_R``), and was captured at 431 ps by ``u_merge/tex_data[25]``, an LVT ``SDFHx1``, through 845 ps of data across the die. Its repair on the global routes had read it at +20.2 ps. Each new global route of the second and third stages had moved this class of path by about 25 ps after its repair, so a further stage with its own global route could not be expected to converge.

Fourth ECO: threshold swaps
---------------------------

The kit's LVT, RVT and SLVT cells of one size have the same outline, pins and obstructions, and differ only in their threshold implant layers. A swap between them therefore keeps every route and every extracted net, and needs no routing. ``make top-eco4`` (``flow/common/vt_swap.tcl``) reads the third ECO's routed database with its extraction, takes the worst setup path, and tries each non-SLVT cell of its data path, its two registers and the delay buffers on its launch clock as SLVT, one at a time, timing the whole top at every corner and undoing the swap. A swap that leaves hold under 5 ps or adds a slew or capacitance violation is refused. Of the rest, the one that reaches the 5 ps target with the most hold is kept, or else the one that gains most setup, because an earlier launch clock also takes hold from the register's other paths. The loop stops at the target. The flow's steps after routing then run as after the other stages.

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
   * - ``top-eco4-1``
     - stopped with a segmentation fault in ``Path::vertex``: a path object's ``pins`` method is not usable in this OpenSTA, and the path points are now read through ``get_property``
   * - ``top-eco4-2`` to ``top-eco4-4``
     - swapped only the capture register (-8.1 to -2.1 ps), since the launch clock's delay buffers were never found: the register's clock pin was looked up by a name holding brackets, and then ``get_fanin`` from a clock pin returned the register alone. Each was stopped by hand in its finish steps.
   * - ``top-eco4-5``
     - walks the clock net's drivers back from the register and found the three delay buffers; ranking by setup alone kept ``clkdelay_5336804`` and ``clkdelay40147``, +10.9 ps of setup but hold down from 10.8 to 6.2 ps, where the capture register alone gave the same setup with no loss of hold. Stopped by hand for the selection rule above.
   * - ``top-eco4-6``
     - two swaps, ``clkdelay_5336804`` to ``BUFx2_ASAP7_75t_SL`` (+4.2 ps, hold 9.4 ps) and ``u_merge/tex_data[25]`` to ``SDFHx1_ASAP7_75t_SL`` (+10.2 ps), then the finish steps and GDS

On the same extraction the flow read -8.1 ps of setup before the swaps, as sign-off had. ``top-eco4-quick`` (``--only slack,electrical,clocks``) then read setup at SS +10.2 ps and hold at FF +9.35 ps, with slew and clock slew met.

Slew at the lane pins
---------------------

The flat miss at ``u_lane3/u_fetch/bank_port[1].odd_entry[11]`` was read with the lane's netlist and extraction. Its data left ``g_bank[1].u_bank/entry_data[11]`` and reached the lane pin ``entry_data[43]`` with 579 ps of slew at SS, and the stage from the top's last buffer through the lane's first hold buffer took 309 ps. The top alone read the same path at +104.2 ps, because the lane's view gives that pin a scalar setup constraint timed with an ideal input slew. A probe of all 2,780 lane input pins on ``top-eco4`` found 417 over 200 ps, up to 1,081 ps at ``u_lane0/entry_tag[13]``.

``write_timing_model`` gives the view's pins no ``max_transition``, so no repair at the top and no sign-off check had a limit there. The view first took the kit's ``default_max_transition`` (320 ps), but ``signoff run --only electrical`` on ``top-eco4`` with that view still passed, since the timer applies a library's default only to output pins. ``flow/common/timing_view.tcl`` now gives each input pin of a view ``max_transition`` at the kit's default of its corner, with the time units checked. The lane's views were written again from its final database (only those 705 lines changed, the LEF is identical), and ``top-eco4-electrical`` read::

    fail slew/func/SS: 127 pins over; worst u_lane0/entry_tag[13] 1.081 ns (at most 0.32),
         u_lane1/entry_tag[13] 0.8997 ns (at most 0.32)
    fail slew/func/TT: 93 pins over
    fail slew/func/FF: 83 pins over

All 127 are ``entry_data`` and ``entry_tag`` pins of the four lanes, 83 of them on ``u_lane3``. They stand in signoff/pending.

Fifth ECO: repair with the new views
------------------------------------

``make top-eco5`` runs the ECO once more on ``top-eco4`` with the new views and the third stage's settings. ``top-eco5-1`` was stopped during its extraction, once the output-pin rule above was found, since its views carried only the library default.

``top-eco5-2`` ran on 8 threads. On the extraction of ``top-eco4`` the ECO read the 127 lane pins over the limit, put 2 delay buffers on early clock nets, moved 4 launch registers of ``u_lane3``'s result stage to earlier nets and delayed 2 capture nets. Its repair then added 425 buffers on 235 nets for slew, which took setup at SS to -75.6 ps at ``u_merge/tex_data[5]``, and its setup repair reached -23.1 ps with 5 buffers and 7 resized cells. The new global route ended with no overflow (9.2% of the tracks used, M7 1.7%). On its parasitics setup read -13.1 ps on the fill bus to ``u_lane3`` (``wfill_data``), which the repair took to +20.1 ps with 18 buffers and 142 resized cells (116 to a faster threshold), and 71 hold buffers gave +25.0 ps of hold, for +3.4 ps and +18.7 ps on the final global routes. Detailed routing took 58 minutes at a peak of 28.6 GB, alone, and ended with no marker. The flow's final report read +12.7 ps of setup and +6.9 ps of hold.

``top-eco5-2-quick`` read::

    PASS  slack        36 of 36 items passed
    fail slew/func/SS: 3 pins over; worst u_lane3/entry_data[16] 0.4173 ns (at most 0.32),
         u_lane3/entry_data[62] 0.3883 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.943 setup_slack_ns=0.012727 hold_slack_ns=0.010622

The third pin is ``u_lane0/entry_data[73]`` at 367.2 ps. Each of the three nets feeds the same entry bit to two lanes from one repeater beside the nearer lane (``place30651``, ``BUFx6f_ASAP7_75t_L``, 11 um from ``u_lane2``'s pin and 166 um from ``u_lane3``'s, 38.4 fF of wire), and the far branch has no repeater. A swap of each driver to SLVT gained only 7 to 9 ps of slew.

Sign-off of the fifth ECO
-------------------------

``top-eco5-2-signoff`` is the full run with ``--record`` on ``top-eco5-2``, with the pending row of the three slew pins::

    OPEN  electrical   7 of 13 items passed
    SIGNOFF OPEN ntd_top (not signed off): 28 passed; open: electrical; not applicable: frozen,
        antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-eco2-6-signoff``
     - ``top-eco5-2-signoff``
   * - setup WNS, func, SS / TT / FF (ps)
     - -8.0 / +148.2 / +192.9
     - +12.7 / +142.9 / +188.1
   * - hold WNS, SS / TT / FF (ps)
     - +42.6 / +14.1 / -0.7
     - +45.2 / +29.1 / +10.6
   * - pins over the slew limit, SS
     - 1, 330 ps (lane pins unchecked)
     - 3 lane input pins, worst 417.3 ps
   * - clock slew at TT (ps)
     - 65.2
     - 54.3
   * - port registers from the mean, SS (ps)
     - 39.5
     - 27.8
   * - static drop, VDD / VSS
     - 0.90% / 0.89%
     - 0.86% / 0.82%
   * - cell area (um2)
     - 5,395
     - 5,587

Own checks
----------

On the final database of ``top-eco5-2`` with the extraction of ``top-eco5-2-quick`` and the lane of ``lane-fill-pads-eco-3``:

- scan shift of the top's chains, the floorplan targets of both levels (top SLVT 11.5%), the four-state simulation and the clock targets pass: insertion 538.2 ps, lane clock pins 296.2 to 304.8 ps from the port, skew across levels 87.0 ps at SS, 71.9 ps at TT and 63.7 ps at FF, the top's port registers 30.5 ps from their mean in ``func`` and 58.1 ps in ``shift`` at SS;
- the drop at 1.25 times the virus power passes with 1.05% on VDD and 1.01% on VSS against 2.0%, worst at ``place30027`` (221.7, 149.0 um), a repeater of the bus strip above ``u_lane1``; the four lanes carry 51.1 mW each at their supply pins;
- flat timing fails in ``func`` at SS only, -6.3 ps (TNS -10.5 ps) on 2 paths from ``g_bank[7].u_bank/entry_data[28]`` to ``u_lane0/u_fetch/bank_port[7].even_entry[28]`` and ``odd_entry[28]``. The bit crosses the die from the east bank to the west lane over eight repeaters, and the lane's first hold buffer takes 102.5 ps with the wire before it. The top alone reads that path at +43.3 ps through the lane's view, whose input constraint there is a single value (-11.2 ps fall, -13.2 ps rise from the lane's clock pin) taken at an ideal slew. The lane's own wire from that pin to its first buffer holds 0.33 fF, so the 49.6 ps between the two readings does not come from a load that the view leaves out. A probe of the lane alone (its final netlist, extraction and constraints without driving cells, as the view is written) read that pin's path to ``even_entry[28]`` at +134.7 ps with an ideal input slew, +103.5 ps at 100 ps, +86.1 ps at 200 ps and +70.4 ps at the 320 ps limit: the lane's first hold buffers take 31 to 64 ps more than the view allows once the slew is real, which covers the gap. Hold passes at every corner (FF +10.6 ps) in both modes. On ``top-eco4`` the same check read -7.4 ps on the path of the slew section above, and on ``top-eco3-4`` -8.7 ps and -7.4 ps.

Sixth ECO: a buffer on each far branch
--------------------------------------

``make top-eco6`` (``flow/common/slew_eco.tcl``) puts one ``BUFx6f_ASAP7_75t_R`` on the driver's row halfway to each load pin over the limit, legalizes it (1.2 um of displacement at most), updates the global route incrementally and routes again with the other wires kept. ``top-eco6-1`` placed the three buffers at 415.6, 428.9 and 131.1 um, and its detailed router loaded the whole top (27.6 GB at its first iteration) beside the sign-off run of ``top-eco5-2`` and two own checks, and was killed by the kernel for memory. ``top-eco6-2`` ran alone on 12 threads with the same three buffers, and its detailed router counted 342,619 markers a tenth of the way through its first pass, 611,601 at a fifth and 751,492 at three tenths, as the incremental route of ``top-eco3-3`` had, so it was stopped. The incremental route does not converge on this top. The three branches need their buffers before a new global route, with the repair on the global routes that ``flow/common/eco.tcl`` makes. The seventh stage does that (record "Top ECO on the global routes, and the lane's views at the slew limit"), and the sixth stage's script has been removed.
