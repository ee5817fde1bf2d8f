Top clock: result stages on clones of their column heads
==========================================================

``make signoff`` from a clean checkout of commit ``4284357`` built both levels to the end and failed four items of the top's sign-off, none of them on the pending list::

    ntd_top:clocks:slew/func/TT: 78.334 ps (at most 60), g_result[3].u_stage/held_data[11]$_DFFE_PP_/CLK; 44 of 2821 pins over
    ntd_top:clocks:slew/shift/TT: 78.334 ps (at most 60), g_result[3].u_stage/held_data[11]$_DFFE_PP_/CLK; 44 of 2821 pins over
    ntd_top:record:excepted_endpoints: 6354, recorded as 6322 (within 0.02)
    ntd_top:record:exceptions: 18, recorded as 17 (within 0.02)

The two ``record`` items compare the run with ``runs/signoff.csv``, whose top figures are those of ``top-eco8-2-signoff``, on the constraints before commit ``9315365``. That commit split the bound on ``cfg_rst_n`` into one towards each clock (``constraints/ntd_top_func.sdc``), which is the eighteenth exception; the 32 more endpoints that the exceptions cover were not traced one by one. The figures are to be renewed from a run of the current sources.

The machine of this record was new, with an empty ``/var/cache``. Two starts of ``make signoff`` (``release-9`` on ``4284357`` and ``release-10`` on ``4666f5f``) were each stopped in the lane's flow, the first after 5 minutes for a change to the ECO's clock-pin moves and the second after 2 hours, when the probes below showed that change to be wrong; neither reached a build step's end.

Cause
-----

``scratch-top`` is a top of commit ``4666f5f`` (the top's sources of ``4284357``) built by hand through its tree stage in a scratch clone, on 3 threads, on views written from the tree stage of ``release-10``'s lane (``make lane-abstract ABSTRACT_STAGE=4_cts``). Its lane views are therefore not those of a finished lane; its placement and tree serve to read the clock structure and are no result of the design.

- The tree builder took 229 sinks on ``clktrunk_head1_clk`` and 245 on ``clktrunk_head2_clk``, where the trunk script had assigned 264 and 299 clock pins to those columns (``FLW-0782``, ``CTS-0010``). The 35 and 54 left out are the registers of ``g_result[2]``'s and ``g_result[3]``'s result stages. Why the tree builder left them out was not found.
- The repair after the tree (``RSZ-0049 Cloned 29 instances``) cloned both heads beside those stages, although the heads are dont_touch. ``probe-cts-clones`` read the tree stage's database on the placement estimate: ``clone_1_clktrunk_head2``, a ``BUFx12f_ASAP7_75t_SL`` at (484.4, 17.3) um, drives all 54 clock pins of ``g_result[3]``'s stage (x 482.7 to 485.6 um, y 30.5 to 44.3 um) at 70.4 to 86.3 ps of slew at SS, and ``clone_1_clktrunk_head1`` drives the 35 of ``g_result[2]``'s at 48.1 to 64.5 ps.
- ``probe-cts-leaves`` listed the leaves of ``clktrunk_head2_clk``'s and ``clktrunk_head3_clk``'s trees: the nearest leaf driver to ``g_result[3]``'s stage lies about 170 um away for its own column (``clknet_leaf_14_clktrunk_head2_clk`` at (332.0, 17.3) um) and 120 um for the next (``clknet_4_2__leaf_clktrunk_head3_clk``). The leaves of ``clktrunk_head2_clk`` read at most 45.6 ps.

The ECO's clock-pin moves take only pins on the tree builder's leaf nets, and warned of these pins in ``release-6`` (``FLW-0782``, 60 to 87 ps at SS on the first-pass route). Commit ``4666f5f`` let them move pins on a clone's net to the nearest clean leaf of the net cloned; with the nearest leaf 170 um away that would have put them on a much longer wire, so commit ``dcf6eff`` took it back.

Fix
---

The top's step after its tree (``flow/ntd_top/cts_post.tcl``) runs the common one and then ``flow/ntd_top/clock_groups.tcl``: the register clock pins of each clone of a trunk buffer are split along the longer side of their box into groups of at most ``CLOCK_GROUP_LOADS``; the clone keeps the group nearest to it and moves to its centre, and each other group gets a copy of the clone, fed from the clone's input. The result stage's region keeps other cells out, so legalization puts the buffers just north or south of it.

``probe-cts-groups`` ran that script by hand on ``scratch-top``'s tree-stage database, on the placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - ``CLOCK_GROUP_LOADS``
     - groups (``g_result[2]``, ``g_result[3]``)
     - worst clock pin slew on the groups
     - arrival at the stage's pins
     - setup WNS of the database
   * - none (the tree stage as built)
     - 1, 1
     - 64.5 ps, 86.3 ps
     - 625.1 to 638.7 ps
     - -429.8 ps
   * - 20
     - 2, 3
     - 46.6 ps, 39.0 ps
     - 615.1 to 634.5 ps
     - -423.8 ps
   * - 14
     - 3, 4
     - 32.0 ps, 33.3 ps
     - 612.1 to 634.1 ps
     - -425.0 ps

Hold read -36.3 ps in each, unchanged. ``CLOCK_GROUP_LOADS`` is 14 in the top's settings.

``scratch-cts-groups`` ran the top's tree stage again in the scratch clone with the hook, on 11 threads, in 14 min 47 s (``RSZ-0049 Cloned 29 instances``, then ``clone_1_clktrunk_head1: 35 register clock pins in 3 groups of at most 12, 2 copies`` and ``clone_1_clktrunk_head2: 54 register clock pins in 4 groups of at most 14, 3 copies``).

Routed
------

``scratch-top-route`` took ``scratch-cts-groups``'s database through ``make top-route-first-pass`` on 11 threads. Global routing took 13 minutes with no overflow and read setup SS -38.6 ps (TNS -1,211.5 ps) and 3 slew violations. The router's first two passes took 1 h 42 min at a peak of 29.1 GB and left 887,136 um of wire and 2,416 markers, which the rebuild's new route clears.

``probe-route-slew`` extracted that route and read every register clock pin of the top (2,821) at one corner a session, TT and then SS:

- No pin is over 60 ps at either corner. The worst is 49.7 ps at TT (53.2 ps at SS), on the eight registers of ``g_result[3]``'s stage that the trunk script gave to column 3 by their place, on ``clknet_4_0__leaf_clktrunk_head3_clk``, a leaf of that column's tree about 110 um north of the stage. ``g_result[3].u_stage/held_data[11]``, the pin that failed at 78.3 ps, is one of them here and reads 49.5 ps.
- The nets of the groups read 15.5 to 18.9 ps at TT (19.1 to 22.4 ps at SS): ``clonenet_1_clktrunk_head1_clk``, ``clonenet_1_clktrunk_head2_clk`` and the five copies' nets.

This is a first-pass route on views of a placed lane, so it shows that the groups hold their slew once routed, and not what the finished top reads.

Record
------

``scratch-top-exceptions`` ran ``signoff run signoff/ntd_top.toml --only exceptions`` on ``scratch-top-route``'s routed database (with fill) and the scratch lane views (``-D top_dir``, ``-D lane_views``), on 4 threads: 3 of 3 items passed in 500 s, with ``exceptions=18 excepted_endpoints=6354 max_delays_ns=18.943``, the figures that the sign-off of ``4284357`` read. These count the SDC's exceptions and the endpoints they cover, which the top's later stages and the lane's own finish do not change. The same run with ``--record`` (454 s) wrote them to ``runs/signoff.csv`` (commit ``438789d``). The csv's other top figures are still those of ``top-eco8-2-signoff``; the sign-off of ``4284357`` found them within 2% of its top, and a top built with the groups has not been judged against them.

Closing stage
-------------

The closing stage (``flow/ntd_top/stages/clock_vt.tcl``) refused a swap only where it raised the worst register clock pin over the larger of ``ECO_CLOCK_SLEW_PS`` and the worst pin's slew before the stage, so on a top that began with pins over the limit a swap could raise any other pin up to the worst one. Since commit ``4666f5f`` each pin is held to the limit or, where it was over the limit before the stage, to its own slew then. Two scratch runs on a copy of ``scratch-top-route``'s first-pass route, 3 threads, setup target 5 ps, hold floor 5 ps:

- ``smoke-clock-vt-top``, at the top's 58 ps: ``before the stage: setup -8.3 ps, hold -20.8 ps, 41 slew and 0 capacitance violations, latest register clock 532.5 ps, worst clock pin slew 53.2 ps`` and ``0 register clock pins over 58.0 ps before the stage``; 3 swaps of buffers of the west column's tree (``clkbuf_1_1_0_clktrunk_headwest_clk`` SLVT to RVT, ``clkbuf_leaf_40_clktrunk_headwest_clk`` SLVT to RVT, ``clkbuf_leaf_17_clktrunk_headwest_clk`` SLVT to LVT) took setup to +2.6 ps with the worst clock pin slew unchanged.
- ``smoke-clock-vt-tight``, with the limit set to 20 ps as a bad input, 1 swap at most: 2,231 pins were over 20 ps before the stage. The slower twins of ``clkbuf_leaf_18_clktrunk_headwest_clk`` and ``clkbuf_2_3__f_clktrunk_headwest_clk`` were refused with 25 and 226 pins over their ceilings, although the worst pin stayed at 53.2 ps, under which the rule before would have taken them; the swap of ``clkbuf_1_1_0_clktrunk_headwest_clk``, which raised no pin, was kept.

The hold of that route is below the floor before the stage, so the floor there is the hold before it, as the stage allows; these runs test the clock pin rule and say nothing of the top's closing.

First rebuild stage
-------------------

``scratch-rebuild1`` runs ``make top-rebuild1`` on ``scratch-top-route`` in the scratch clone, on 11 threads, from 06:38 UTC. Its extraction of the first-pass route read setup SS -8.3 ps and hold -20.9 ps, and its clock-pin moves found ``0 clock pins over 58 ps``, so none of the groups' pins needed a move. After its repairs it destroyed the wires of 35,894 nets; the new global route had no overflow (957,379 um), no macro pin over the route slew mark of 256 ps, and read -10.9 ps and +3.8 ps, and the repair on it ended at setup +0.4 ps and hold +19.5 ps on the estimate. Its detailed route ended with 0 markers at 09:26 UTC (15,510 after its first pass), and the ECO's own report read setup +0.4 ps and hold +19.5 ps before the route. ``probe-r1-slew`` extracted the routed stage (``5_2_route.odb``) and read its 2,821 register clock pins at TT: none over 60 ps, the worst 41.0 ps at ``g_bank[3].u_bank/entry_valid[3]`` on a delay buffer's net of the clock window, and 39.9 ps on the pins of ``g_result[3]``'s stage on ``net36458``. The later stages of the chain (the second rebuild stage where it runs, the swaps, the closing stage and sign-off) were not run on this top.

Sign-off groups on the first rebuild stage
------------------------------------------

``scratch-r1-signoff`` ran groups of ``signoff run signoff/ntd_top.toml`` on ``scratch-rebuild1``'s final database (``6_final.odb``, no GDS) with the scratch lane views (``-D top_dir``, ``-D lane_views``), on 3 threads on cores that the chain of ``release-11`` left idle, in two folders of their own:

- ``--only clocks,slack``: both passed. ``clocks`` 16 of 16 items::

      pass slew/func/TT: 41.022 ps (at most 60), g_bank[3].u_bank/entry_valid[3]$_SDFF_PN0_/CLK; 0 of 2821 pins over
      pass slew/shift/TT: 41.022 ps (at most 60), g_bank[3].u_bank/entry_valid[3]$_SDFF_PN0_/CLK; 0 of 2821 pins over
      pass port_skew/func/SS/clk: 0.015302 ns (at most 0.04715), u_fill/pin_data[203]$_DFFE_PP_/CLK at 0.4519, mean 0.4366; 0 of 388 port registers over

  ``slack`` 36 of 36 items: setup func SS +1.7 ps (``u_merge/lane[0]`` to ``u_merge/tex_data[53]``), TT +130.0 ps, FF +168.8 ps; shift SS +4,434 ps; hold SS +32.1 ps, TT +17.4 ps, FF +7.1 ps (``fill_data[202]`` to ``u_fill/pin_data[202]``). Sign-off's own extraction and clock slew read the same worst pin as ``probe-r1-slew``, 41.0 ps.
- ``--only electrical,structure,crossings,placement,sdc,constrained,routing,corners,parasitics,frozen,macros,grid,antenna``: 11 groups passed (placement, structure, crossings, grid, macros, electrical, parasitics, corners, constrained, sdc, and routing with 6 of 6 items in 55 minutes); ``frozen`` and ``antenna`` do not apply (nothing frozen; the kit has no antenna rules). Its figures: ``cell_area_um2=5565 wire_length_um=8.9775e+05 timed_endpoints=24067``, within 2% of the ``top-eco8-2-signoff`` figures in ``runs/signoff.csv`` (5,641.51 um2, 907,648 um, 24,027), before the rebuild stages after the first add their cells.

The lane views here are those of a lane at its tree stage, so these figures say that the groups and the first rebuild stage give a top that meets these groups, not what the finished top reads. The threshold swaps, the closing stage, ``drc``, ``lvs``, ``ir``, ``levels``, ``goals`` and ``record`` were not run on it.

Swaps and closing stage on the scratch top
------------------------------------------

``scratch-rebuild3`` ran ``make top-rebuild3`` on ``scratch-rebuild1`` in the scratch clone, on 3 threads, with ``TOP_REBUILD2_WORK`` set to the first stage: the flow's final report of the first stage was lost with an earlier stop, so the second stage's skip rule could not read it, and the first stage went to the swaps as the rule does within 20 ps. The swaps read ``before the swaps: setup 1.7 ps, hold 0.6 ps, 0 slew and 0 capacitance violations`` and took one cell, ``u_merge/rebuffer38530`` from ``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL``: ``1 cells swapped to SLVT, setup 6.9 ps, hold 0.6 ps``. ``scratch-close`` then ran ``make top-close`` on it: ``before the stage: setup 6.9 ps, hold 0.6 ps, 0 slew and 0 capacitance violations, latest register clock 536.9 ps, worst clock pin slew 57.2 ps``, ``0 register clock pins over 58.0 ps before the stage``, and ``0 clock buffers made slower``. Both stages stopped at the GDS merge, since the scratch lane, at its tree stage, has no GDS; their databases and final reports were written before it.

``scratch-close-signoff`` ran ``--only clocks,slack,electrical`` on the closing stage's database with the scratch lane views, on 3 threads: all three passed, with setup func SS +6.9 ps (``u_merge/lane[0]`` to ``u_merge/tex_data[53]``), hold FF +7.1 ps, no register clock pin over 60 ps (worst 41.0 ps at TT, 0 of 2,821 over), and the worst data slew 293.3 ps against 320 ps.

These runs show that the swaps and the closing stage take a top with the groups to sign-off's setup, hold and clock slew bars on these views. The finished top is built on the views of the finished lane, whose clock latency differs, so its figures come from ``release-11``.

Own checks on the scratch top with the finished lane
----------------------------------------------------

``scratch-checks`` ran ``make check-flat-timing`` and ``make check-clocks`` from the project's checkout on ``scratch-close``'s database, with ``release-11``'s finished lane (``build/ntd_lane/vt``) and the extractions of ``scratch-close-signoff`` and of ``release-11``'s lane sign-off, on one core. The scratch top was balanced and repaired against views written from a lane at its tree stage, not against this lane, so it is no candidate; the runs read how such a top meets the finished lane.

- Flat timing: setup SS +7.0 ps, TT +136.1 ps, FF +174.7 ps; shift SS +4,377 ps; hold SS +24.5 ps and TT +2.0 ps, but FF -13.8 ps (TNS -260.5 ps) in both modes, FAILED. The worst hold path runs from ``u_lane1/u_results/result_data[34]`` (clock at 269.5 ps at FF through the lane's tree) to ``g_result[1].u_stage/held_data[34]`` (clock at 365.1 ps on ``clkbuf_leaf_32_clktrunk_head0_clk``). The flat check wrote only the endpoints of hold paths, and writes the worst one in full since commit ``c6ff210``.
- Clock targets: the lane's own targets passed at every corner and mode (insertion 209.8 ps, skew 40.3 ps, port registers 12.0 ps from their mean at SS), and in the flat scope insertion read 533.1 ps and each lane's pin 291.6 to 297.1 ps from the port. Skew across levels read 102.8 ps at SS against 100 ps, FAILED. ``probe-scratch-skew`` read the top's register clock pins at SS alone: the earliest are ``g_bank[4]``'s at 433.3 ps, and the latest the 57 registers of ``g_result[1]``'s stage on ``clknet_leaf_31``, ``_32`` and ``_33_clktrunk_head0_clk`` at 524.6 to 536.9 ps, 18 ps after the next leaf (``clknet_leaf_14_clktrunk_head1_clk``, 503.4 to 506.2 ps) and 41 ps after any other.

- ``check-floorplan-targets`` passed on the scratch top and the finished lane.

Both misses sit on ``g_result[1]``'s stage, whose clock the scratch top set against the tree-stage lane. The help of the sign-off command notes that a top balanced to a block's tree-stage views missed hold by 27 ps on its final views. The finished top's own checks, on the views of this lane, are the test; ``top-eco8-2`` read 90.1 ps of skew across levels at SS.

``probe-rel11-skew`` read the register clock arrivals of ``release-11``'s top after its flow (first-pass route, placement estimate of the wires, the finished lane's slow view; the estimate overstates clock wires, so only the order counts). The same three leaves of column 0 are the latest there: ``g_result[1]``'s stage at 696.7 to 714.0 ps, against 677.6 to 679.9 ps on the next leaf and 561.3 ps at the earliest register. The late stage therefore comes from the top's tree and not from the scratch's lane views, and the finished top may miss the skew across levels as the scratch top did. The stage's registers sit in the 6 by 40 um region ``result_stage1`` (x 173.2 to 179.2 um, y 17.6 to 57.6 um), which the trunk script gives to column 0; two of the three leaf buffers stand just outside its ends (``clkbuf_leaf_32_clktrunk_head0_clk`` at y 16.7 um for sinks at y 34.3 to 42.7 um, ``clkbuf_leaf_31`` at y 62.4 um for sinks at y 39.2 to 100.7 um), and on the scratch top the path to them runs through a wire buffer (``wire36460``), with 50.2 ps in ``clkbuf_leaf_32`` alone at FF. Which of these makes the 40 ps was not separated.
