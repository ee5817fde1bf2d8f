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
