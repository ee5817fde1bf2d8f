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
     - swapped only the capture register (-8.1 to -2.1 ps), since the launch clock's delay buffers were never found: the register's clock pin was looked up by a name holding brackets, and then ``get_fanin`` from a clock pin returned the register alone. The finish steps of ``-2`` and ``-3`` were stopped by hand.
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

``make top-eco5`` runs the ECO once more on ``top-eco4`` with the new views, with the third stage's settings. ``top-eco5-1`` was stopped during its extraction, once the output-pin rule above was found, since its views carried only the library default.
