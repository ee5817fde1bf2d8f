Rebuild from a clean checkout
=============================

``make signoff`` rebuilds both levels from the committed files in an empty ``build/`` and signs them off. Until this record it had never run end to end: the top's chain ran eight ECO stages after its flow, each set on the routed result of the one before, well over 8 hours in series, and the first of them had run on a top made before the global route took the settings of ``flow/ntd_top/fastroute.tcl``.

Changes to the rebuild
----------------------

- The top's chain in ``make signoff`` is three stages (``make top-rebuild1`` to ``make top-rebuild3``, specification, clock tree): the first ECO stage's settings with the stronger window buffer and the route slew check of the seventh, the seventh stage's settings on its result, and the threshold swaps, into ``build/ntd_top_final/``. From the third stage on, each repair and new route had ended within about 10 ps of setup of the one before (-8.1, +12.7 and -1.5 ps at SS), so repeating them gained nothing that the swaps did not take.
- The lane's sign-off runs beside the top's flow, on its own cores.
- Thread counts are pinned in ``scripts/signoff.sh``: the lane's flow and ECO on 8 threads (CPUs 0 to 7), the top's flow and ECO stages on 10 (CPUs 0 to 9), the lane's sign-off on 4 (CPUs 10 to 13) and the top's on 12 (CPUs 0 to 11).
- A stopped run can be taken up again. Each step writes its key beside its result, and on a new start a step that passed with the same key, with no change in the work tree, is skipped. A step whose predecessor in the build failed is not run and counts as failed. The key of a sign-off step or an own check is the hash of the committed tree. No build step reads ``runs/``, ``doc/`` or ``README.md`` (``make pictures`` writes ``doc/images`` but is not in ``make signoff``), so the key of a build step is the hash of the committed files without them: a commit that changes only records and documents, such as the figures that ``signoff run --record`` writes to ``runs/signoff.csv``, keeps the databases and runs the sign-off steps and own checks again (from the commit after ``a80b0f8`` on; before, every step was keyed by the whole tree).
- The top's sign-off waits for the lane's, whose result its ``levels`` group reads; the lane's sign-off runs beside the top's flow and its three stages.

First run, ``release-1``
------------------------

``release-1`` ran ``make signoff`` in a fresh clone of commit ``256d175`` from 07:45 UTC.

- ``lane-flow`` passed in 80 minutes. The flow's final report on the routed lane reads setup at SS -33.1 ps (TNS -443.5 ps) on ``u_threshold/second_valid`` to ``u_threshold/threshold_lane[6].low[9]``, with no router marker; detailed routing took 41.4 minutes at a peak of 22.5 GB. The lane of record (``lane-fill``) was built before the lane's inputs took their 40 ps minimum delay, and its flow read -11.0 ps, so the two differ from the clock tree's hold repair on (1,934 hold buffers against 3,901).
- ``lane-eco`` passed in 59 minutes. It took 257 hold buffers off ``wfill_*``, and its repair went from -33.1 ps to +20.0 ps of setup and from -1.1 ps to +15.0 ps of hold on the estimate. After the reroute from the guides (0 markers, 46.9 minutes at a peak of 25.0 GB) the flow read -15.2 ps (TNS -52.4 ps) on the same path.
- ``lane-signoff`` failed on one item::

      FAIL  slack        35 of 36 items passed, 1184 s
              fail setup/func/SS: -0.015146 ns (at least 0), u_threshold/second_valid$_SDFF_PN0_/QN to u_threshold/threshold_lane[6].low[9]$_DFFE_PP_/D; 7 of 10980 endpoints miss, by 0.05241 ns in all

  Every group read before it was stopped passed: design, size, structure, lvs, placement, equiv, crossings, grid, electrical, parasitics, corners, coverage and power.

The run was stopped in the top's clock tree step, since a top built on that lane's views could not be released.

Where the 35 ps between the repair's estimate and the routed lane went was read afterwards on ``release-2``'s lane, which routed the same (same wire length and via count): the path into ``threshold_lane[6].low[9]`` on the routed flow lane and on the routed ECO lane, each with its own extracted parasitics, the flow's SDC and the SS views, in openroad on one thread. On the flow lane the select buffer ``u_threshold/place9376`` drives 45 loads (61.0 fF), and its branch to ``clone13702`` reads 112.0 ps of wire delay and 334.6 ps of slew, over the 320 ps limit, so that ``clone13702`` takes 123.5 ps (slack -33.0 ps). The ECO's repair split that net with ``load_slew13985`` (BUFx16f, 39 loads, 44.8 fF); routed again, the branch to ``clone13702`` still reads 70.7 ps of wire delay and 213.1 ps of slew, and ``clone13702`` takes 102.5 ps (slack -15.1 ps). The rest of the path moved by at most 6 ps a stage (most on ``place10913``, which the repair took to SLVT). The repair's own figures for that branch were not printed, so the share of the 35 ps that it takes is inferred: it is the one stage on the path whose routed delay is far from a short net's, and the estimate that the repair used for a new net is the placement estimate, which does not see the branch's route. The lane's threshold swaps then took ``load_slew13985`` to SLVT first.

Fix: the lane's threshold swaps
-------------------------------

``make lane-vt`` runs ``flow/common/vt_swap.tcl``, the top's threshold-swap stage, on a copy of the lane's ECO result, and the lane's final database is now ``build/ntd_lane/vt/``. A trial on a copy of ``release-1``'s ECO lane, on one thread, swapped 4 cells::

    [INFO FLW-0840] before the swaps: setup -15.1 ps, hold 1.9 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0842] load_slew13985 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL: setup -2.3 ps, hold 1.9 ps
    [INFO FLW-0842] u_threshold/merge$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: setup 2.1 ps, hold 1.9 ps
    [INFO FLW-0842] input284 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL: setup 3.6 ps, hold 1.9 ps
    [INFO FLW-0842] u_threshold/second_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: setup 5.8 ps, hold 1.9 ps
    [INFO FLW-0843] 4 cells swapped to SLVT, setup 5.8 ps, hold 1.9 ps

``signoff run`` on the trial (``lane-vt-trial``, with ``-D lane_dir`` at the copy) read::

    PASS  slack        36 of 36 items passed, 886 s
    SIGNOFF PASS ntd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-fill-pads-signoff-2`` (lane of record)
     - ``lane-vt-trial``
   * - setup WNS, func, SS / TT / FF (ps)
     - +9.3 / +55.5 / +79.6
     - +5.8 / +57.9 / +81.6
   * - hold WNS, SS / TT / FF (ps)
     - +36.9 / +23.7 / +11.3
     - +13.3 / +15.6 / +1.9
   * - setup WNS, shift, SS (ps)
     - +5,352
     - +5,324
   * - clock slew at TT (ps)
     - 26.0
     - 30.6
   * - static drop, worst rail
     - 0.31%
     - 0.39%
   * - cell area (um2)
     - 9,109.9
     - 9,004.9
   * - router markers, DRC
     - 0, clean
     - 0, clean

Hold at FF is 9.4 ps thinner than the lane of record's. Its path, read from the report of ``release-2``'s lane sign-off (``timing/func/FF/hold.rpt``, the same in ``shift``), runs from ``fill_word[106]`` through an inverter and one buffer to the weight SRAM's write data ``u_memory1/u_ram/wd_in[106]``: data arrives at 202.4 ps, against the SRAM's clock at 143.9 ps (28 ps after the register's, through ``clkbuf_sram_u_memory1_u_ram``), 10 ps of uncertainty, 3.4 ps of reconvergence pessimism and the SRAM's 50 ps hold. In the lane of record the worst FF hold was the same class, ``wd_in[29]`` at +11.3 ps, and the flat check of ``top-eco8`` read it at +11.25 ps in each of the four lanes, so flat timing of the same lane moved that class by no more than 0.1 ps; the rebuilt lane's path has not been read in flat timing yet.

Top flow on the new lane
------------------------

Beside the second run, ``top-trial-grt`` took the top's flow through global routing (``make top-grt``) on the trial lane's views, on 6 threads in a folder of its own, to read the top before the rebuild reaches it. Its global route ended with no overflow (9.1% of the tracks, M7 1.9%) and the flow's report read setup at SS -31.9 ps (TNS -939.7 ps), against -45.6 ps (TNS -1,536.1 ps) in the last top flow of record, which the first ECO stage then takes on.

Second run, ``release-2``
-------------------------

``release-2`` runs ``make signoff`` in a fresh clone of commit ``f2e4677`` from 10:34 UTC, with the lane's threshold swaps.

- ``lane-flow`` passed in 86 minutes, with the same routed lane as ``release-1`` (390,433 um of wire and 770,140 vias in both).
- ``lane-eco`` passed in 65 minutes, with the same routed lane as ``release-1``'s ECO (389,992 um and 770,579 vias).
- ``lane-vt`` passed in 9 minutes with the trial's 4 swaps, from -15.1 to +5.8 ps of setup with hold at +1.9 ps.
- ``lane-views`` passed in 2 minutes. Its LEF and its slow and fast views are byte for byte those of the trial, on which ``top-trial-grt`` ran.
- ``lane-signoff`` and ``top-flow`` started at 13:16 UTC, the one beside the other. The session that started the run ended during those two steps, which ends every run, and ``make signoff`` took them up again in the same clone at 13:35 UTC, skipping the four steps that had passed on tree ``6491a13``; the flow's own make kept the top's synthesis and floorplan.
- ``lane-signoff`` passed in 43 minutes, on 4 threads beside the top's flow::

      figures: ... cell_area_um2=9004.9 wire_length_um=3.8999e+05 power_mw=52.469 period_ns=0.943 setup_slack_ns=0.005807 hold_slack_ns=0.001912 timed_endpoints=27566 ...
      SIGNOFF PASS ntd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  Its figures are the trial's (``lane-vt-trial``); ``lock`` has nothing to compare in a clone outside the project's folder.
- ``top-flow`` passed in 100 minutes. Detailed routing took 56.7 minutes at a peak of 28.2 GB and ended with no marker and 893,487 um of wire. The flow's final report reads setup at SS -54.9 ps (TNS -240.5 ps) and hold at FF -12.4 ps, which the ECO stages take on.
- ``signoff run --release`` on the lane, in a folder of its own (``build/signoff-release/ntd_lane``) on 4 threads beside the top's first ECO stage, read ``SIGNOFF PASS ntd_lane: 28 passed`` with the same figures.
- ``top-rebuild1`` FAILED after 31 minutes, in its detailed route::

      [INFO FLW-0785] 21 clock pins over 58 ps moved to a nearer leaf
      ...
      [ERROR DRT-0222] Pin clkbuf_4_13__f_clktrunk_head3_clk/Y is not visited by any guide
      [ERROR FLW-0775] detailed routing after the repair failed: DRT-0222

  Every one of the 20 registers of ``g_bank[7].u_bank/selected_data`` on ``clknet_4_13__leaf_clktrunk_head3_clk`` read 59.7 to 64.4 ps of clock slew, over the stage's 58 ps, and each was moved to ``clknet_4_8__leaf_clktrunk_head3_clk``. That left the leaf buffer driving a net of one pin, to which the global router gives no guide. Before the failure the stage's repair had reached setup -2.2 ps and hold +4.2 ps on the new global routes, from -54.9 ps and -14.1 ps.

Fix: emptied leaf nets
----------------------

``flow/common/eco.tcl`` now removes a leaf buffer that the clock-pin moves leave without loads, with its net, and routes the net that fed it again; a leaf emptied by the moves is no longer a target for a later move (commit ``a80b0f8``). In the lane's ECO no move has emptied a leaf (its detailed route would have stopped the same way), so the fix leaves the lane's steps as they were. ``top-rebuild1`` with the fix ran again on ``release-2``'s routed top, on 7 threads in that clone, and was stopped once detailed routing had started, so as not to route beside the next run's lane::

    [INFO FLW-0785] 21 clock pins over 58 ps moved to a nearer leaf
    [INFO FLW-0871] clkbuf_4_13__f_clktrunk_head3_clk and clknet_4_13__leaf_clktrunk_head3_clk removed, with no load left
    [INFO FLW-0872] 1 leaf buffers left without loads removed
    ...
    Total         17191322       1573230            9.15%             0 /  0 /  0
    ...
    worst slack max -1.96
    worst slack min 4.29
    [INFO DRT-0157] Number of guides:     408637
    [INFO DRT-0194] Start detail routing.

The new global route had no overflow, the repair on it reached setup -2.0 ps and hold +4.3 ps, and the router took the guides. The fix changes the committed tree, so ``release-2`` cannot go on: its results stay in its clone as a trial of the steps that passed, and the next run starts again from an empty ``build/``.

Third run, ``release-3``
------------------------

``release-3`` runs ``make signoff`` in a fresh clone of commit ``cef8b64`` (tree ``fd068e5``, build files ``8011c0e``) from 15:55 UTC, with the fix above and the build steps' key without records and documents.

- ``lane-flow`` passed in 63 minutes, with the same routed lane as both runs before (390,433 um of wire and 770,140 vias); detailed routing took 37.2 minutes at a peak of 22.9 GB.
- ``lane-eco`` passed in 42 minutes, again with 389,992 um of wire and 770,579 vias; its reroute took 32.2 minutes at a peak of 24.9 GB.
- ``lane-vt`` passed in 7 minutes with the same 4 swaps (setup 5.8 ps, hold 1.9 ps), and ``lane-views`` in 2 minutes, with the LEF and the three views byte for byte those of ``release-2``.
- ``lane-signoff`` and ``top-flow`` started at 17:50 UTC.
- ``lane-signoff`` passed in 37 minutes with ``release-2``'s figures::

      figures: ... cell_area_um2=9004.9 wire_length_um=3.8999e+05 power_mw=52.469 period_ns=0.943 setup_slack_ns=0.005807 hold_slack_ns=0.001912 timed_endpoints=27566 exceptions=1 excepted_endpoints=0
      SIGNOFF PASS ntd_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

- ``signoff run --release`` on that lane, in ``build/signoff-release/ntd_lane`` on 4 threads beside the top's flow from 18:28 UTC, read ``SIGNOFF PASS ntd_lane: 28 passed`` with the same figures. It ran on the run's commit before the top was done, since nothing after the lane's views writes the lane; should the release be made from a later commit (one that records the top's figures), it is run again there.
- ``top-flow`` passed in 90 minutes, with the same routed top as ``release-2`` (893,487 um of wire; final report setup SS -54.9 ps, TNS -240.5 ps); detailed routing took 53.5 minutes at a peak of 27.96 GB.
- ``top-rebuild1`` passed in 86 minutes with the fix: it removed the emptied leaf buffer, its repair reached setup -2.0 ps and hold +4.3 ps on the new global routes, and its detailed route ended with 0 markers after 49.3 minutes at a peak of 29.6 GB. The flow's final report on the result reads setup at SS -7.9 ps (TNS -15.8 ps) and hold +2.4 ps, which the second stage and the swaps take on.
- ``top-rebuild2`` started at 20:47 UTC; the session that started the run ends during it, so it is run again when the run is taken up.

The run's clone and its databases were lost with the machine before it was taken up again, so ``top-rebuild2`` never ran on it.

Changes for the fourth run
--------------------------

- The RTL and the lane's constraints changed (:doc:`rtl-repairs`), so every step runs again on the new sources.
- A build step's key also leaves out ``tb/``, ``tests/``, ``model/``, ``signoff/``, ``designs/`` and the own checks in ``checks/`` (but for the make files there, which the Makefile includes), which no build step reads, and the lane's four build steps also leave out the top's own RTL (every ``rtl/`` file but ``ntd_lane*.v`` and ``ntd_weight_memory.v``), ``flow/ntd_top/`` and ``constraints/ntd_top_*``. A new bench run, a sign-off setting or a change to the top alone then keeps the lane's databases.
- Thread counts: the lane's flow, ECO and swaps on 12 threads (CPUs 0 to 11), since nothing runs beside them; the top's flow on 11 (CPUs 0 to 10) beside the lane's sign-off on 4 (CPUs 11 to 14); the top's rebuild stages on 14 (CPUs 0 to 13) once that sign-off is over; the top's sign-off on 12. The serial chain of ``release-3`` was about 8.5 hours, longer than a working session, so a run that starts from an empty ``build/`` could not end in one.
- ``make top-rebuild2`` runs its ECO and new route only where the first stage's routed top needs more than the swaps can give: flow/ntd_top/rebuild_skip.tcl reads the first stage's final metrics (``finish__timing__setup__ws``, ``finish__timing__hold__ws``, ``finish__timing__drv__max_slew``, ``finish__timing__drv__max_cap``), and within 20 ps of setup with hold, slew and capacitance met it copies the first stage as it is. The swaps took 18.3 ps with two cells in ``top-eco4-6``, and ``release-3``'s first stage ended at -7.9 ps in the flow's report. A missing key or any error runs the stage. The 85 minutes saved bring the serial chain to about 6.5 hours.

Fourth run, ``release-4``
-------------------------

Two first starts were stopped by hand during the lane's flow: on commit ``9315365`` from 03:53 UTC on 2026-12-28, when the latency repair changed the lane's RTL, and on commit ``49f499d`` from 04:48 UTC, when the own checks left the build key.

The third start, on commit ``32654f8`` (lane's build files ``b6209ff``) from 04:58 UTC, passed ``lane-flow`` in 98 minutes, beside the bench, mutant and local CI runs of the repairs. Detailed routing took 42.2 minutes at a peak of 24.0 GB and ended with no marker. The flow's final report reads setup at SS -14.2 ps (TNS -312.0 ps) and hold +3.3 ps, with no slew or capacitance violation. ``lane-eco`` then failed after 27 seconds::

    [INFO FLW-0796] 0 hold buffers removed from the inputs wfill_*
    [ERROR FLW-0798] no hold buffer found on the inputs wfill_*

The lane's flow had left every one of its 264 ``wfill_*`` inputs without a hold buffer (each drives its input buffer and then its register), where the flows of ``release-1`` to ``release-3`` had padded them with 257. The step that takes those buffers off failed when it found none, which says nothing wrong with the lane. It now fails only where no input matches its patterns (commit ``35af9b0``), and that change to the lane's flow scripts started the run again. The lane of the third start was kept in a clone of its own for a trial of the ECO on it.

``release-4`` runs ``make signoff`` in a fresh clone of commit ``35af9b0`` (tree ``14be3e2``, build files ``e7efa6e``, lane's ``017e028``) from 06:41 UTC, with the top's RTL of commit ``0a17762``.

A trial of the lane's ECO on the third start's lane, on 12 threads beside the new run's lane flow, took no buffer off the inputs (``0 hold buffers removed from 264 inputs``), and its repair went from setup -14.2 ps and hold +4.4 ps to +20.1 ps and +15.0 ps on the estimate (19 slew buffers, 29 setup buffers, 102 cells resized, 147 hold buffers). It was stopped in the second iteration of its detailed route (3,137 markers after the first), before the new run's lane reached its own detailed route, since the two routes would not fit in memory together.

- ``lane-flow`` passed in 105 minutes with the same lane as the third start: detailed routing took 36.7 minutes at a peak of 24.0 GB, and the flow's final report reads setup at SS -14.2 ps (TNS -312.0 ps), hold +3.3 ps and 9,242 um2 of standard cells with taps. The first rebuild stage's skip rule read this report as the top's will be read (``rebuild2: first stage setup -14.2 ps, hold 3.3 ps, 0 slew and 0 capacitance violations``), which checks its metric names and units.
- ``lane-eco`` started at 08:26 UTC and passed the step that failed before (``0 hold buffers removed from 264 inputs``). A stop ended it, and the run was taken up again in the same clone at 08:58 UTC on commit ``2b6869e`` (same build files, so ``lane-flow`` was skipped).
- ``lane-eco`` passed in 50 minutes. Its repair reached setup +20.05 ps and hold +15.01 ps on the estimate (147 hold buffers), and the routed lane's final report reads setup SS -6.9 ps on 22 endpoints, hold +5.8 ps and 9,259 um2 of standard cells, with 0 markers.
- ``lane-vt`` passed in 12 minutes with 2 cells swapped to SLVT (``setup -6.9 ps`` to ``setup 6.7 ps``, hold 7.1 ps), and ``lane-views`` in 3 minutes.
- ``lane-signoff`` passed in 68 minutes on 4 threads: SIGNOFF PASS, 28 groups, the weight SRAM checks derated. Setup func SS +4.1 ps (output ``bank_addr[71]``; +9.2 ps between registers), TT +53.0 ps, FF +78.6 ps; shift SS +5,390 ps. Hold SS +16.5 ps, TT +16.1 ps, FF +7.1 ps (``fill_word[76]`` to ``u_memory1/u_ram/wd_in[76]``, the derated check). Clock slew 44.1 ps, port registers 11.0 ps from their mean at SS, IR 0.46% VDD and 0.49% VSS, 100% lines and branches, mutants 30 of 30 and 19 of 20 (the survivor is ``u_fetch.first_beat``, as before). Cell area 9,194.7 um2, 74,440 cells at synthesis.
- Its ``record`` group passed because the new figures had been written into ``runs/signoff.csv`` while it ran: the bench's by ``--record --only bench`` at both levels (commit ``29a5796``), and the lane's layout figures by ``--record --only size,exceptions,placement,routing,power,slack,constrained`` on the same lane in a folder of its own (commit ``4ccf860``). ``record`` reads the file when it is judged, at the end of a run, which a planted wrong figure showed.
- ``top-flow`` passed in 130 minutes on 11 threads beside the lane's sign-off (detailed routing 60.1 minutes at a peak of 27.8 GB). Its final report reads setup SS -29.3 ps (TNS -190.7 ps), hold -12.7 ps and 2 slew violations. ``crossings`` and ``structure`` of the top's sign-off, run on this database in a folder of their own, passed, which covers the three new crossings of the register port.
- ``top-rebuild1`` passed in 116 minutes on 14 threads. Its final report reads setup SS -17.2 ps (TNS -471.7 ps), hold -4.3 ps and 2 slew violations, so the skip rule ran ``top-rebuild2`` (``rebuild2: the second stage runs``), which started at 14:09 UTC. A stop ended it, and the run was taken up again on commit ``fc516db`` at 15:19 UTC, with the lane's sign-off run again beside it for the new tree (passed, 70 minutes).
- ``top-rebuild2`` passed in 89 minutes on 14 threads, with 0 markers. Its final report reads setup SS +23.9 ps, hold +9.6 ps and one slew violation, ``place31336/A`` at 330.1 ps against 320 ps, which the threshold swaps of ``top-rebuild3`` take first. 6,027.5 um2 of standard cells.

The register port was repaired once more after these steps (commit ``9f85c4a``, :doc:`rtl-repairs`). From there ``release-4`` goes on as a trial of the top's chain on the RTL before that repair, at a lower priority, and ``release-5`` builds the top of the current RTL.

- ``top-rebuild3`` passed in 14 minutes. It swapped one cell to SLVT, the driver of ``place31336/A``, and its timing read setup +23.9 ps and hold +8.2 ps.
- ``top-signoff`` ran for 17 minutes at the lower priority and was then stopped, because ``release-5``'s top had reached its detailed route and the two would not have fitted in memory together. 22 groups had passed by then (4 more do not apply), among them ``slack`` (36 items), ``electrical`` (13), ``clocks`` (16), ``equiv``, ``gatesim``, ``crossings``, ``structure``, ``placement``, ``grid``, ``power``, ``bench``, ``coverage`` and ``mutants``. From its reports: setup func SS +23.9 ps, TT +131.8 ps, FF +175.5 ps; shift SS +4,264 ps; hold SS +46.8 ps, TT +29.4 ps, FF +13.0 ps; the worst slew ``place31336/A`` at 318.7 ps against 320 ps at SS. ``routing``, ``ir``, ``drc``, ``lvs``, ``levels``, ``goals`` and ``record`` did not run, nor did the own checks.

This is the first top from a clean checkout that met setup and hold in the sign-off's timing, which shows that the three-stage chain closes the top. ``release-5`` runs the same chain on a netlist that differs in the register port only.

Fifth run, ``release-5``
------------------------

``release-5`` runs ``make signoff`` in a fresh clone of commit ``9f85c4a`` (build files ``f942a0d``, lane's ``017e028``) from 16:37 UTC on 2026-12-28. The lane's build reads none of the register port's RTL, so its build key is ``release-4``'s, and the clone took ``release-4``'s lane database and the status files of its four lane steps, which it skipped. The lane's sign-off runs again, since its bench reads the register port, and the top's steps run from its flow.

- ``lane-signoff`` passed in 64 minutes on 4 threads, SIGNOFF PASS with the new bench.
- ``top-flow`` passed in 129 minutes on 11 threads (detailed routing 69 minutes at a peak of 27.6 GB, 0 markers). Its final report reads setup SS -84.4 ps (TNS -6,390.9 ps), hold -11.4 ps, 15 slew violations (11 in ``u_merge``, up to 354.4 ps) and 5,725 um2 of standard cells, against -29.3 ps and 2 slew violations in ``release-4``'s flow. The worst path runs from ``u_fill/pin_valid``, placed this time under the west trunk's head (clock at 460 ps), through a chain of wire buffers to the address of ``g_bank[7]``'s SRAM under the east head (clock at 377 ps), so 83 ps of the miss is skew. The first rebuild stage's repair on its new global routes took setup from -24.9 ps to +20.1 ps on the estimate, as in ``release-4``.
- ``top-rebuild1`` passed in 115 minutes on 14 threads, with 0 markers. Its hold repair on the global routes took about 1,750 passes to lift the last scan inputs to its 25 ps margin. The final report reads setup SS -44.5 ps (TNS -140.3 ps), hold +6.7 ps, no slew or capacitance violation and 5,971.9 um2 of standard cells. The worst path runs from ``g_result[3].u_stage/held_data[27]``, whose clock arrives at 551.5 ps, into ``u_merge/tex_data[27]``. The skip rule ran ``top-rebuild2``.
- ``top-rebuild2`` passed in 81 minutes, with 0 markers. Its final report reads setup SS -26.0 ps (TNS -1,664.0 ps), hold +11.2 ps, no slew or capacitance violation and 6,023.8 um2 of standard cells.
- ``top-rebuild3`` FAILED after 2 minutes. Seven swaps to SLVT took setup from -26.0 ps to -8.2 ps on the path from ``u_hash/out_valid`` (west head) to ``g_dispatch[3].u_dispatch/job_data[59]`` (lane 3's stage head). No candidate on that path gained setup, and the script then read the path end that it had found before the trial swaps, which timing had since freed, so openroad stopped with signal 11 in ``sta::Path::vertex``. ``release-4``'s swaps had always ended on their target or their count and never reached that line. The script now takes the endpoint's name before the trials (commit ``417eaca``). Run again on a copy of this stage's input (``top-vtfix``), it ends with ``no swap on the path to g_dispatch[3].u_dispatch/job_data[59]$_DFFE_PP_/D gains setup`` and ``7 cells swapped to SLVT, setup -8.2 ps, hold 9.9 ps``.

The top of ``release-5`` therefore misses setup by about 8 ps after the chain, where ``release-4``'s met it with 23.9 ps to spare. Like the fill path of its flow, the path starts at one valid register that feeds a lane's dispatcher across the die. The commit changes a script that the lane's threshold swaps also run, so the lane's steps run again when ``release-5`` is taken up; the lane's swaps never reached the changed line.

Sixth run, ``release-6``
------------------------

The register port was repaired once more (commit ``b9338d7``, :doc:`rtl-repairs`), so ``release-5``'s top no longer matches the RTL. ``release-6`` runs ``make signoff`` in a fresh clone. Two changes to the rebuild came first:

- each build step's key is now the hash of its own command, of the key of the build step before it and of the files that it reads, and ``scripts/signoff.sh`` is left out of the files (commit ``a7ad5d3``). A stage added after the top's threshold swaps keeps its make file and scripts in ``flow/ntd_top/stages/``, which the Makefile includes and no earlier step reads, so it can be added or changed without building the top again. Before, any change to a top build file restarted the top's chain of about six hours;
- the swaps write ``build/ntd_top_final`` by a fixed path (commit ``5934589``), so that such a stage can name its own result as the final top.

The threshold swaps' script changed in ``417eaca``, which the lane's build reads, so the lane's four build steps run again on 12 threads from 01:32 UTC on 2026-12-29, before the top's steps. Its flow took the synthesis, floorplan and placement that an eight-minute start on the previous key had written, whose inputs are the same.

- ``lane-flow`` passed in 55 minutes, ``lane-eco`` in 39. Their netlists (``6_final.v``) are byte for byte those of ``release-5``'s lane, built on the same files at the same thread count.

A probe on a copy of ``release-5``'s swapped top (``top-closetest``, 3 threads, run by hand) tried the ECO stage with ``ECO_ROUTE=incremental``, to keep the routes of every net that it does not touch. Its skew step put 21 delay buffers on capture clocks and read setup -1.6 ps and hold -9.0 ps on the estimate, and ``repair_design`` inserted 30 buffers for 21 slew violations. ``repair_timing`` then stopped on its first inserted buffer with ``GRT-0703 No segment was found in the routing that connects to the pin position``, so an incremental ECO of the routed top is not available as the stage stands.

- ``lane-vt`` and ``lane-views`` passed, and ``lane-signoff`` passed in 54 minutes on 4 threads with the release bars (commit ``9a38ffb``): SIGNOFF PASS, 28 groups, setup SS +4.1 ps, hold FF +7.1 ps, 9,194.7 um2, 74,440 cells at synthesis, the same figures as ``release-4-lane-signoff``.
- ``top-flow`` passed in 81 minutes on 11 threads with the shortened route of ``make top-route-first-pass`` (commit ``a00185e``): the router's passes 0 and 1 took 40 minutes at a peak of 28.1 GB and left 2,335 markers, which the first rebuild stage's new route replaces. The full route of ``release-5``'s flow had taken 129 minutes.
- ``top-rebuild1`` started at 07:10 UTC on 14 threads. Its ECO read setup -35.7 ps and hold -12.4 ps on the first-pass wires, and warned (FLW-0782) that the clock pins of ``g_result[3].u_stage/held_data`` at 60 to 87 ps of slew sit on ``clonenet_1_clktrunk_head2_clk``, a clone of a trunk head that its clock-pin moves do not take. A stop ended it, and the machine was replaced before the run could be taken up again, so every database of ``release-6`` was lost.

Seventh run, ``release-7``
--------------------------

The register port's repeated acknowledge took its data from the bus as the driver set it after ``cfg_ack`` (commit ``98810dd``, :doc:`rtl-repairs`), and the closing stage read clock arrivals and slews in the wrong unit (commit ``bf89dcf``). A start at 00:58 UTC on 2026-12-30 ended after 13 minutes with its machine. ``release-7`` runs ``make signoff`` in a fresh clone of commit ``bf89dcf`` from 01:15 UTC, with the top's closing stage (commits ``b7ed91f`` and ``bf89dcf``) after the threshold swaps. The lane's build files are those of ``release-6``, since neither repair touches them, but its databases were lost, so the lane's four steps run again on 12 threads.

- ``lane-flow`` passed in 111 minutes and ``lane-eco`` in 70, slowed by the local CI run that shared their cores for about 40 minutes. Their final reports read the figures of ``release-5``'s lane: setup SS -14.2 ps and hold +3.3 ps after the flow, -6.9 ps and +5.8 ps after the ECO.
- ``lane-vt`` passed in 11 minutes with the same 2 swaps to SLVT (setup 6.7 ps, hold 7.1 ps), and ``lane-views`` in 4 minutes.
- The bench's new sweeps were committed while the lane was built (commit ``d62bc83``, with the records of ``f4f706f``), and they change the tree that the sign-off steps are keyed on. ``make signoff`` was therefore stopped after ``lane-views`` and started again in the clone at ``f4f706f`` at 04:31 UTC. It skipped the four lane steps, whose key had not changed, and started the lane's sign-off and the top's flow.
- ``lane-signoff`` passed in 98 minutes on 4 threads with the release bars, on the tree of ``f4f706f`` with the new bench: SIGNOFF PASS, 28 groups, setup SS +4.1 ps, hold +7.1 ps, 9,194.7 um2 and 74,440 cells at synthesis, 100% of lines and branches and the same mutant survivor, the figures of ``release-4-lane-signoff``.
- ``top-flow`` builds the top of the current RTL (register port of ``98810dd``) on 11 threads. The repair after the tree reads setup -359.3 ps on the placement estimate (``u_merge/tex_data[55]``), as earlier tops did on that estimate. Global routing left no overflow in 12 minutes and reads setup SS -54.0 ps (TNS -1.99 ns) on ``u_slot_tracker/read_pointer[1]`` to ``u_hash/scale_odd[8]``, hold -4.0 ps and 2 slew violations, which the first rebuild stage takes on. Its first-pass detailed route ended with 893,083 um of wire at a peak of 28.7 GB, and the step passed at 07:06 UTC after 155 minutes.
- ``top-rebuild1`` started at 07:06 UTC on 14 threads. The machine was replaced before the session after, and every database and log of ``release-7`` went with it, so its result is not known, and the rebuild stages, the closing stage, the top's sign-off and the own checks did not run on it.

Eighth run, ``release-8``
-------------------------

The machine was new again, with an empty ``/var/cache``. ``release-8`` runs ``make signoff`` in a fresh clone of commit ``e6faa33`` from 19:51 UTC on 2026-12-30, with the thread counts of ``release-7``. Its build files are those of ``release-7``, so each build step is expected to repeat that run's result.

- ``lane-flow`` passed in 118 minutes on a machine that ran nothing else on its cores (detailed routing 50.7 minutes at a peak of 24.2 GB, global routing with its repairs 19.8 minutes). Its final report reads setup SS -14.2 ps and hold +3.3 ps with no slew or capacitance violation, the figures of ``release-5``'s to ``release-7``'s lanes.
- The closing stage's script (``flow/ntd_top/stages/clock_vt.tcl``) had never run on a routed database. A scratch run of it on a copy of this lane's routed database (``smoke-clock-vt``, 3 threads on cores that the chain left idle, the lane's configuration, setup target 5 ps, 4 swaps at most) read ``before the stage: setup -14.2 ps, hold 4.4 ps, 0 slew and 0 capacitance violations, latest register clock 210.5 ps, worst clock pin slew 50.0 ps``, tried the slower twins of each buffer on the worst path's capture clock, kept 4 (``clkbuf_5_5__f_clk``, ``clkbuf_3_2_0_clk``, ``clkbuf_leaf_291_clk`` and ``clkbuf_leaf_125_clk``, SLVT to LVT), ended at setup -7.3 ps with hold, the latest clock and the worst clock pin slew unchanged, and wrote its list of swaps. The lane's own chain makes no use of the stage; the run shows only that the script runs to its end on a routed database, with clock arrivals and slews read in the unit of its slacks.
- ``lane-eco`` passed in 79 minutes (its detailed route 59.3 minutes at a peak of 26.9 GB), ``lane-vt`` in 12 with the same 2 swaps to SLVT (setup 6.7 ps, hold 7.1 ps), and ``lane-views`` in 3. The final reports read setup SS -6.9 ps and hold +5.8 ps after the ECO, as in ``release-5`` to ``release-7``.
- ``lane-signoff`` and ``top-flow`` started at 23:24 UTC, the lane's sign-off on 4 threads (cores 11 to 14) and the top's flow on 11 (cores 0 to 10).
- ``lane-signoff`` passed in 104 minutes on 4 threads with the release bars, on the tree of commit ``e6faa33``: SIGNOFF PASS, 28 groups (``lock`` not applicable in the clone, which has no locked files beside it; ``signoff lock`` in the project's checkout read LOCK PASS the same night), setup SS +4.1 ps, hold +7.1 ps, 9,194.7 um2, 74,440 cells at synthesis, bench 15 of 15, mutants with the survivor ``u_fetch.first_beat``, record 22 of 22: the figures of ``release-4-lane-signoff``.
- ``top-flow``'s global route read setup SS -54.0 ps (TNS -1,988.3 ps), hold -4.0 ps and 2 slew violations, the figures of ``release-7``'s.
- ``top-flow`` passed at 02:05 UTC after 162 minutes. Its first-pass detailed route (passes 0 and 1) took 96.9 minutes at a peak of 28.3 GB and left 893,083 um of wire, the length of ``release-7``'s; ``release-6``'s two passes, on the register port before ``b9338d7``, had taken 40 minutes.
- ``top-rebuild1`` started at 02:05 UTC on 14 threads (cores 0 to 13).
- ``top-rebuild1``'s extraction of the first-pass route read setup SS -16.5 ps and hold -7.2 ps, and after its clock and timing repairs and the destruction of 35,301 nets' wires its new global route had no overflow (963,884 um) and read setup -24.4 ps and hold +8.3 ps. One lane pin read 306.6 ps against the route slew mark of 256 ps and got a buffer halfway along its branch (``net31057``), and the repair on the new global routes ended at setup -1.9 ps and hold +6.7 ps on the estimate, against -24.9 to +20.1 ps in ``release-5``. Its detailed route began at about 02:53 UTC and was a fifth of the way through its first pass (4,491 markers) at 03:01 UTC, when this record was written.

Ninth run, ``release-11``
-------------------------

``release-9`` and ``release-10`` were stopped in the lane's flow (:doc:`top-clock-groups`). ``release-11`` runs ``make signoff`` in a fresh clone of commit ``6044cb5`` from 10:18 UTC on 2027-01-01, with the top's clock groups (commit ``dcf6eff``) and the thread counts of ``release-8``: lane's build files ``7f5a658``, the same as those of ``make signoff`` of ``4284357``.

- ``lane-flow`` passed in 131 minutes (detailed routing 66 minutes at a peak of 24.8 GB), with scratch sign-off runs on 3 of the other cores beside it. Its final report reads setup SS -14.2 ps and hold +3.3 ps.
- ``lane-eco`` passed in 77 minutes (setup SS -6.9 ps, hold +5.8 ps), ``lane-vt`` in 13 with the same 2 swaps to SLVT (setup 6.7 ps, hold 7.1 ps), and ``lane-views`` in 3: the figures of ``release-5`` to ``release-8``.
- ``lane-signoff`` (4 threads, cores 11 to 14) and ``top-flow`` (11 threads, cores 0 to 10) started at 14:02 UTC.
- ``lane-signoff`` passed in 117 minutes on 4 threads with the release bars, on the tree of ``6044cb5``: SIGNOFF PASS, 28 groups (``lock`` not applicable in the clone), setup SS +4.1 ps, hold +7.1 ps, 9,194.7 um2, 74,440 cells at synthesis, record 22 of 22: the figures of ``release-4-lane-signoff``.
- ``top-flow`` passed at 16:43 UTC after 162 minutes. The tree stage's step after the tree split the clones' clock pins into groups (``clone_1_clktrunk_head1: 32 register clock pins in 3 groups of at most 11, 2 copies``, ``clone_1_clktrunk_head2: 55 register clock pins in 4 groups of at most 14, 3 copies``, 5 copies in all, as in ``scratch-top-route``). Global routing left no overflow (958,330 um) and read setup SS -52.9 ps (TNS -1,930.9 ps), hold -3.7 ps and 1 slew violation, against -54.0 ps and -4.0 ps in ``release-8``. The router's first two passes took 103 minutes at a peak of 28.0 GB and left 893,732 um of wire and 2,405 markers, which the first rebuild stage's new route replaces.
- ``top-rebuild1`` started at 16:43 UTC on 14 threads. It takes about 115 minutes, longer than the session had left, so a stop ends it; the build folder keeps the steps that passed, and ``make signoff`` in the same clone takes the chain up again at this stage.
