Second top ECO on the routed trunk
==================================

Run ``top-band-eco-2-signoff-2`` left the top open on setup at SS (-29.6 ps, ``u_lane3``'s result stage to ``u_merge/tex_data``), hold at FF (-3.4 ps, ``scan_in[17]``) and 2 pins over the slew limit, and the own clock check failed on the skew across levels (115.5 ps at SS) and on the shift port registers. Each was read on the routed ``top-band-eco-2`` with the sign-off command's extraction at SS before this run.

Causes
------

Clock window. The first ECO set its clock window on the trunk of ``top-r4c`` and then routed the trunk again at double spacing, which made it up to 42 ps faster (``clktrunk_head2`` 331.1 to 288.7 ps). On the routed result 166 of the 200 nets of clock pins lay before the window's 487 ps again, and the earliest, at 427.2 and 430.0 ps, were a repeater net (``net35054``, one bank register) and the clone of ``clktrunk_head1`` (33 registers of ``g_result[2]``'s stage), which the window did not look at because it took only the tree builder's leaf nets.

Setup. The path ran from ``g_result[3].u_stage/held_data[24]``, clocked at 530.9 ps late behind ``wire35055`` and ``wire35054``, a 150 um repeater run from ``head2``, to ``u_merge/tex_data[24]`` at 420.6 ps early, through 826 ps of data. Other registers of the same stage sat on repeater nets of the same channel at 454 to 476 ps once the window had run, within 30 um.

Estimates of changed clock nets. The window put its buffers in front of a net's driver, so the parent net lost its wire and went to the placement estimate. Where the parent was a repeater net, every clock behind it moved: ``net35054``'s estimate put ``u_lane3``'s result stage 48 ps earlier than its extraction, and the window then delayed the launch of the failing path.

Changes
-------

All in ``flow/common/clock_window.tcl``, ``flow/common/eco.tcl`` and ``flow/ntd_top/top.mk``:

- ``make top-eco2`` runs the ECO a second time on the first one's routed result, and the top's final database is now ``build/ntd_top_eco2``.
- The window takes every net that drives a register or SRAM clock pin of the top, puts its buffer (``BUFx6f_ASAP7_75t_R``) between the net's driver and those pins, so that only that local net goes to the estimate, and moves the register pins of a repeater net to the nearest net of clock pins at or after the mark instead. Its mark is 450 ps, 11 ps above the 438.8 ps that the top's latest pins (538.8 ps) and the 100 ps limit allow, and a net whose registers launch paths with less than 45 ps of setup slack is left alone.
- A register that launches a setup path under 15 ps moves its clock pin to a net at least 20 ps earlier whose driver lies within 30 um, where the paths into the register keep the gain and 45 ps. The capture net of such a path then gets delay buffers while the paths from its registers keep 45 ps, up to 25 ps before the level's latest pin and 35 ps after the level's mean arrival, since the merge unit's texel registers are port registers.
- After the new global route the ECO repairs setup as well as hold on the global router's parasitics, with the clock network held and a hold margin of 25 ps, and the repair before it keeps 20% of the slew limit in hand.
- The own clock check holds the port registers in ``shift`` to 493 ps, 5% of the 10 ns period less the same 7 ps as in ``func``. Sign-off's ``clocks`` check allows 500 ps there, and the earlier 40 ps came from the ``func`` period.

Attempts
--------

Five attempts stopped before detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
     - Why it stopped
   * - ``top-eco2-1``
     - window at 487 ps over every net, buffers in front of the drivers: 309 buffers, setup -4.1 ps on the estimate
     - the skew step reused the name of its buffer cell for an instance; stopped with STA-0116
   * - ``top-eco2-2``
     - buffers on the clock pins, window at 460 ps: 69 buffers; capture nets of ``u_merge`` delayed to 529 ps; +13.1 ps setup and +15.0 ps hold before the global route, -21.8 ps on it
     - the slew step called a method that ``dbBox`` lacks
   * - ``top-eco2-3``
     - as the second, with the launch step
     - stopped by hand: the launch step read the clock pin's own slack as the slack into the register
   * - ``top-eco2-4``
     - 3 launch registers moved 40 to 56 ps earlier; +13.1 ps and +15.0 ps before the global route, -36.8 ps on it, on the fill bus to ``u_lane3`` behind fill registers that the window had delayed 28 ps
     - insert_buffer on the global router's estimate stopped with EST-0104 (inconsistent parasitics state)
   * - ``top-eco2-5``
     - window at 450 ps with the launch check
     - EST-0104 again, at the first buffer after a pin had moved and timing had been read

Run
---

``top-eco2-6`` ran ``make top-eco2`` on 8 threads with the changes above. On the extraction of ``top-band-eco-2`` it read -29.6 ps of setup and -21.4 ps of hold (the flow's constraints). It moved 10 clock pins over 58 ps to nearer leaves, placed 32 delay buffers on 31 early nets in two rounds and moved the bank register of ``net35054`` to ``clknet_leaf_12_clktrunk_head2_clk``. The launch step moved 4 registers of ``u_lane3``'s result stage from 517 to 531 ps to leaves of ``headstage3`` at 454 ps, 24 to 29 um away, and the skew step put 9 delay buffers on capture nets, among them ``clknet_leaf_40`` and ``clknet_leaf_41`` of ``headwest`` and four leaves of ``headstage3``, which took -17.7 ps to +5.2 ps. The repair then added 39 slew buffers, 6 setup buffers and 38 hold buffers, for +12.5 ps of setup and +15.0 ps of hold on the estimate.

The new global route ended with no overflow. On its parasitics setup read -34.9 ps, on the fill bus from ``u_fill`` to ``u_lane3``, whose registers the window had not moved, and hold +4.3 ps. The repair on them resized 178 cells (147 to a faster threshold voltage), added 20 setup buffers and padded hold to +21.7 ps, for +2.8 ps of setup. Detailed routing took 56 minutes 25 seconds at a peak of 29.3 GB, alone, and ended with no marker. The flow's final report read -8.0 ps of setup at SS, from ``g_result[3].u_stage/held_data[4]`` to ``u_merge/tex_data[4]``, whose capture leaf ``clknet_leaf_39_clktrunk_headwest_clk`` had been above 15 ps before the global route and so was not delayed.

The written netlist could not be read by sign-off's yosys, because ``insert_buffer`` had given 32 delay buffers and the nets that they drive the same names. The ECO's buffers now take nets named apart, and ``flow/common/net_names.tcl`` renames any net that carries an instance's name on the routed database before the flow's last steps, which were run again on ``top-eco2-6`` (``make top-eco-finish``).

Sign-off
--------

A first ``--only slack,electrical,clocks`` run on the database before the renaming (``top-eco2-6-quick``) read setup -8.0 ps, hold -0.7 ps, one pin over the slew limit, and the clocks as passed. Its extraction had named the 32 renamed nets as the buffers that drive them, and the timer took their nodes (``clkdelay38283:6``) for pins of those buffers and dropped them (STA-1652), so the clock slew on those nets was read without their wires. The full run on the renamed database with ``--record`` (``top-eco2-6-signoff``) read::

    FAIL  clocks       14 of 16 items passed, 722 s
            fail slew/func/TT: 65.233 ps (at most 60), g_result[2].u_stage/held_valid$_SDFF_PN0_/CLK; 13 of 2813 pins over
    OPEN  slack        33 of 36 items passed, 558 s
            fail setup/func/SS: -0.008015 ns (at least 0), g_result[3].u_stage/held_data[4]$_DFFE_PP_/QN to u_merge/tex_data[4]$_DFFE_PP_/D; 2 of 10494 endpoints miss, by 0.00909 ns in all
            fail hold/func/FF: -0.000729 ns (at least 0), u_lane1/result_data[47] to g_result[1].u_stage/held_data[47]$_DFFE_PP_/D; 1 of 10490 endpoints miss, by 0.000729 ns in all
    OPEN  electrical   9 of 13 items passed, 558 s
            fail slew/func/SS: 1 pins over; worst u_merge/place23345/A 0.3303 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 2721 s
    SIGNOFF FAIL ntd_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks row was added to signoff/pending while the run was under way, once a probe of the renamed database with the run's extraction at TT had read 65.2 ps at that pin, and the run judged the group without it. ``signoff run --only clocks`` with the row in place (``top-eco2-6-clocks``) reads the group as open. The worst of the 13 pins lies on ``clkdelay38273_net``, the net that the window made for the 33 registers of ``g_result[2]``'s stage that the clone of ``clktrunk_head1`` drove at 430 ps: one ``BUFx6f_ASAP7_75t_R`` now drives all 33, and its routed net is too long for that drive. The other 12 pins were not listed one by one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-band-eco-2-signoff-2``
     - ``top-eco2-6-signoff``
   * - setup WNS, func, SS / TT / FF (ps)
     - -29.6 / +121.6 / +175.3
     - -8.0 / +148.2 / +192.9
   * - setup TNS, func, SS (ps)
     - -126.7, 7 endpoints
     - -9.1, 2 endpoints
   * - hold WNS, SS / TT / FF (ps)
     - +20.1 / +9.5 / -3.4
     - +42.6 / +14.1 / -0.7
   * - pins over the slew limit, SS
     - 2, worst 409 ps
     - 1, 330 ps
   * - clock slew at TT (ps)
     - 57.2
     - 65.2 on 13 pins
   * - port registers from the mean, SS (ps)
     - 15.3
     - 39.5
   * - static drop, VDD / VSS
     - 0.90% / 0.88%
     - 0.90% / 0.89%
   * - cell area (um2)
     - 5,244
     - 5,395

Every other group passed, among them bench, coverage, mutants, equiv, gatesim, grid, lvs, routing, drc and levels.

Own checks
----------

On the final database of ``top-eco2-6`` and the sign-off run's extraction, with the lane of ``lane-fill-pads-eco-3``:

- scan shift of the top's 19 chains, the floorplan targets of both levels (top SLVT 11.4%), the four-state simulation and the drop at 1.25 times the virus power pass, and each bad input fails as it must;
- flat timing fails: func setup at SS -8.5 ps (TNS -10.1 ps), the path of the setup row, and hold at FF -6.5 ps (TNS -13.0 ps) in both modes, whose path the check's report does not name and which was not traced; TT and the shift setup pass;
- the clock check fails on the skew across levels, 106.4 ps at SS against 100 ps (the top's registers from 448.3 to 554.6 ps, the lanes' from 448.5 to 499.3 ps; 115.5 ps on ``top-band-eco-2``), and on the top's port registers in ``func`` at SS, 42.9 ps from their mean against 40 ps (the merge unit's texel registers, delayed by the skew step); insertion 554.6 ps, the lane clock pins at 292.0 to 302.2 ps and the ``shift`` port registers (74.0 ps against 493 ps) pass.

Third ECO
---------

``make top-eco3`` runs the ECO once more on ``top-eco2-6``, with the window's buffers that drive clock pins over 58 ps at SS changed to ``BUFx12f_ASAP7_75t_R``, the skew step's target at 40 ps, and an incremental route of the changed nets only. ``top-eco3-1`` stopped at once with STA-0116, because the cell's name matched one library cell for each corner. ``top-eco3-2`` changed the three buffers behind the 47 pins over 58 ps at SS (up to 83.5 ps: the 33 of ``g_result[2]``'s stage, and bank registers and one SRAM clock pin of ``g_bank[6]`` and ``g_bank[7]``), moved 4 more launch registers of ``u_lane3``'s result stage and began to delay ``clknet_leaf_39_clktrunk_headwest_clk``, but its window then put a new ``BUFx6f_ASAP7_75t_R`` on the 33 pins of ``g_result[2]``'s stage, now early at 447.7 ps, which would have given them the same slew again. It was stopped by hand before its repair. The window now takes ``ECO_CLOCK_STRONG_CELL`` for a net of more than 16 pins where that cell is set, as ``make top-eco3`` sets it. ``top-eco3-3`` ran with that change on 7 threads: it made the same three buffers stronger, moved 4 launch registers, put 19 delay buffers on capture nets and read +21.8 ps of setup and +15.1 ps of hold on the estimate after its repair, with 1,332 nets to route again. Its incremental detailed route counted 322,877 markers a tenth of the way through its first pass, as the incremental route of ``top-r2``'s first ECO had (588,908 a third of the way), and was stopped. ``make top-eco3`` now routes the whole top from a new global route, as the first two stages do, and ``top-eco3-4`` ran in that form, with its result in :doc:`top-eco4`; the skew step cannot follow that route's changes to the clock nets (EST-0104).

Left open
---------

The setup path from ``u_lane3``'s result stage to the merge unit is down from -29.6 ps to -8.0 ps. Its capture leaf was above the skew step's 15 ps before the new global route and lost about 25 ps on it, and the step cannot run on the global route, where ``insert_buffer`` stops with EST-0104. The clock slew on the registers of ``g_result[2]``'s stage needs a stronger delay buffer, or one for each group of pins, where one net has many. The hold miss of 0.7 ps at FF and the slew pin are single items that the repair on the global routes left met and that routing moved.
