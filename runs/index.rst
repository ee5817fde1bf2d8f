Runs
====

Each row is one run of the flow that decided something. Slack is in ps at the SS corner for setup and at the FF corner for hold, on the timing that the stage reports (ideal clocks before the clock tree, extracted parasitics at the final stage). Overflow and DRC count are blank for stages that have no global or detailed route. Cell area excludes taps, fill and macros. Figures come from the flow's own reports of the run named in the first column. ``runs/signoff.csv`` holds the figures of the last recorded sign-off run of each level, as ``signoff run --record`` writes them: the lane's layout figures from ``release-4``'s final lane, the bench figures of both levels from the RTL with the repairs, the top's exception figures from ``scratch-top-exceptions``, and the top's other layout figures from ``top-eco8-2-signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane-trial
     - ``ntd_lane``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,020
     - :doc:`lane-trial-synthesis`
   * - lane-ci
     - ``ntd_lane``
     - detailed placement
     - -1.07
     - -2.08
     - -1.85
     - 
     - 
     - 7,511
     - :doc:`lane-placement`
   * - top-placeholder
     - ``ntd_top``
     - detailed placement, placeholder lane
     - +32.7
     - 0
     - -20.3
     - 
     - 
     - 2,577
     - :doc:`top-placement`
   * - top-ci-lane
     - ``ntd_top``
     - detailed placement, placed lane views
     - -1.70
     - -1.70
     - -12.3
     - 
     - 
     - 
     - :doc:`top-placement`
   * - lane-cts-1
     - ``ntd_lane``
     - clock tree, stopped in repair
     - -163.3
     - -114,770
     - 
     - 
     - 
     - 
     - :doc:`lane-clock-tree`
   * - lane-cts-2
     - ``ntd_lane``
     - detailed route, stopped
     - -70.6
     - -1,725
     - +14.6
     - 
     - 
     - 
     - :doc:`lane-clock-tree`
   * - lane-cts-3
     - ``ntd_lane``
     - detailed route, stopped
     - -22.1
     - -4,958
     - +14.4
     - 0
     - 
     - 
     - :doc:`lane-clock-tree`
   * - lane-base
     - ``ntd_lane``
     - GDS
     - -15.93
     - -433.4
     - +8.54
     - 0
     - 3
     - 9,071
     - :doc:`lane-route`
   * - lane-signoff
     - ``ntd_lane``
     - sign-off of lane-base
     - -15.9
     - -428.9
     - +10.3
     - 
     - 3
     - 9,008
     - :doc:`lane-signoff`
   * - lane-eco
     - ``ntd_lane``
     - ECO, failed in detailed routing
     - 
     - 
     - 
     - 
     - 274
     - 
     - :doc:`lane-route`
   * - lane-eco-2
     - ``ntd_lane``
     - ECO to GDS, not taken into the top
     - -11.7
     - -65.6
     - +8.0
     - 
     - 3
     - 
     - :doc:`lane-route`
   * - top-base
     - ``ntd_top``
     - GDS
     - -904.3
     - -155,696
     - -135.6
     - 0
     - 0
     - 3,649
     - :doc:`top-route`
   * - top-signoff
     - ``ntd_top``
     - sign-off of top-base
     - -904.3
     - -145,000
     - -138.1
     - 
     - 16
     - 3,197
     - :doc:`top-signoff`
   * - top-cts-e1
     - ``ntd_top``
     - clock tree, stock builder with more options
     - -131.1
     - -516
     - +8.1
     - 
     - 
     - 
     - :doc:`top-trunk`
   * - top-cts-e2
     - ``ntd_top``
     - clock tree, stock builder, denser clusters
     - -125.3
     - -539
     - +6.7
     - 
     - 
     - 
     - :doc:`top-trunk`
   * - top-cts-trunk
     - ``ntd_top``
     - clock tree, own trunk
     - -152.4
     - -434
     - +14.9
     - 
     - 
     - 
     - :doc:`top-trunk`
   * - top-grt-g2
     - ``ntd_top``
     - global route, M6 and M7 not derated, critical nets
     - -407.3
     - -15,451
     - -86.2
     - 0
     - 
     - 
     - :doc:`top-trunk`
   * - top-grt-g1
     - ``ntd_top``
     - global route, M6 and M7 not derated, resistance aware
     - -70.7
     - -1,527
     - -2.1
     - 0
     - 
     - 
     - :doc:`top-trunk`
   * - top-trunk-b
     - ``ntd_top``
     - global route on the trunk, stopped in detailed routing
     - -61.9
     - -3,116
     - +0.3
     - 0
     - 
     - 
     - :doc:`top-trunk`
   * - top-trunk
     - ``ntd_top``
     - GDS
     - -259.0
     - -8,373
     - -46.4
     - 0
     - 0
     - 3,514
     - :doc:`top-trunk`
   * - top-trunk-signoff
     - ``ntd_top``
     - sign-off of top-trunk
     - -259.0
     - -8,252
     - -43.4
     - 
     - 0
     - 3,062
     - :doc:`top-trunk`
   * - top-ir-probes
     - ``ntd_top``
     - grid probes on the floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-ir-probe`
   * - top-ir-probes-2
     - ``ntd_top``
     - drop probes on the sign-off layout of top-trunk
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-ir-probe`
   * - top-r2
     - ``ntd_top``
     - GDS, new grid and trunk
     - -127.2
     - -965
     - -6.8
     - 0
     - 0
     - 4,236
     - :doc:`top-r2`
   * - top-r2-signoff
     - ``ntd_top``
     - sign-off of top-r2
     - -104.1
     - -542
     - -10.0
     - 
     - 0
     - 3,784
     - :doc:`top-r2`
   * - top-r2-eco-1
     - ``ntd_top``
     - ECO on top-r2, incremental route stopped in its first pass
     - 
     - 
     - 
     - 
     - 588,908 a third of the way
     - 
     - :doc:`top-r2`
   * - top-r2-eco-2
     - ``ntd_top``
     - ECO on top-r2, routed from guides without resistance-aware layers
     - -723.8
     - -47,954
     - +1.0
     - 
     - 0
     - 4,358
     - :doc:`top-r2`
   * - top-r2-eco-3
     - ``ntd_top``
     - ECO on top-r2, routed from guides, resistance-aware layers, GDS
     - -246.1
     - -5,610
     - +1.8
     - 
     - 0
     - 4,358
     - :doc:`top-r2`
   * - top-r2-eco-3-signoff
     - ``ntd_top``
     - sign-off of top-r2-eco-3, recorded
     - -246.1
     - -3,239
     - +4.1
     - 
     - 0
     - 3,906
     - :doc:`top-r2`
   * - top-r2-eco-4
     - ``ntd_top``
     - ECO on top-r2 with a new global route, killed for memory in detailed routing
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`top-r2`
   * - lane-eco-3
     - ``ntd_lane``
     - ECO on lane-base with extraction, stopped in detailed routing
     - +8.7 before routing
     - 
     - +15.0 before routing
     - 
     - 
     - 
     - :doc:`lane-route`
   * - lane-signoff-2
     - ``ntd_lane``
     - sign-off of lane-base, recorded
     - -15.9
     - -428.9
     - +10.3
     - 
     - 3
     - 9,008
     - :doc:`lane-signoff`
   * - lane-grown
     - ``ntd_lane``
     - GDS, 144.72 um outline, SRAM pins on an M5 track, 22.5 GB peak in detailed routing
     - -28.9
     - -795
     - +15.0
     - 0
     - 0
     - 9,217
     - :doc:`lane-grown`
   * - lane-grown-signoff
     - ``ntd_lane``
     - sign-off of lane-grown
     - -16.7
     - -218
     - +5.1
     - 
     - 0
     - 9,153
     - :doc:`lane-grown`
   * - lane-grown-eco
     - ``ntd_lane``
     - ECO on lane-grown, extraction, repair, route from guides, GDS
     - +13.4 before routing
     - 
     - +15.0 before routing
     - 
     - 0
     - 
     - :doc:`lane-grown`
   * - lane-grown-eco-signoff
     - ``ntd_lane``
     - sign-off of lane-grown-eco, recorded, SIGNOFF OPEN
     - -18.5
     - -278
     - +11.4
     - 
     - 0
     - 9,192
     - :doc:`lane-grown`
   * - top-r3a
     - ``ntd_top``
     - global route, arrival register in the merge unit, stopped
     - -68.9
     - -471
     - 
     - 0
     - 
     - 
     - :doc:`top-r3`
   * - top-r3b
     - ``ntd_top``
     - placement, result stages without regions, stopped
     - -123.8
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-r3`
   * - top-r3c
     - ``ntd_top``
     - detailed route, result stages in regions, 26.3 GB peak
     - -56.3 at global route
     - -2,281
     - 
     - 0
     - 0
     - 
     - :doc:`top-r3`
   * - top-r3-eco
     - ``ntd_top``
     - ECO on top-r3c with a new global route, GDS with the ECO lane, 27.2 GB peak
     - -37.4 before routing
     - 
     - +15.0 before routing
     - 0
     - 0
     - 
     - :doc:`top-r3`
   * - top-r3-eco-signoff
     - ``ntd_top``
     - sign-off of top-r3-eco without DRC, recorded
     - -151.4
     - -1,141
     - +2.8
     - 
     - 
     - 4,853
     - :doc:`top-r3`
   * - top-r3-drc
     - ``ntd_top``
     - DRC of top-r3-eco alone
     - 
     - 
     - 
     - 
     - 30
     - 
     - :doc:`top-r3`
   * - bench-sparse
     - RTL
     - bench run ``test=sparse`` before and after the sequencer change
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench-latency`
   * - bench-latency
     - RTL
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench-latency`
   * - mutants-tracker
     - RTL
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants-slot-tracker`
   * - lane-fill
     - ``ntd_lane``
     - detailed route, fill register without enables, 23.3 GB peak
     - -11.0
     - -58.9
     - +3.7
     - 0
     - 0
     - 9,214
     - :doc:`lane-fill`
   * - lane-fill-eco
     - ``ntd_lane``
     - ECO on lane-fill, 27.9 GB peak
     - -13.1
     - -14.8
     - +8.6
     - 0
     - 0
     - 9,238
     - :doc:`lane-fill`
   * - lane-fill-eco-signoff
     - ``ntd_lane``
     - sign-off of lane-fill-eco, SIGNOFF FAIL on clock slew at TT, slack open
     - -14.7
     - -21.9
     - +11.6
     - 
     - 0
     - 9,174
     - :doc:`lane-fill`
   * - top-r4a
     - ``ntd_top``
     - clock tree, result stages at bands 1, 0, 4 on own heads, stopped
     - -267.8
     - -96,380
     - 
     - 
     - 
     - 
     - :doc:`top-r4`
   * - top-r4b
     - ``ntd_top``
     - clock tree, result stages at band 1 in half the channel, stopped
     - -330.9
     - -113,249
     - 
     - 
     - 
     - 
     - :doc:`top-r4`
   * - top-r4c
     - ``ntd_top``
     - detailed route, result stages across the channel, 26.9 GB peak
     - -45.6 at global route, -76.1 routed
     - -2,482
     - -19.8
     - 0
     - 0
     - 5,591
     - :doc:`top-r4`
   * - top-r4-eco
     - ``ntd_top``
     - ECO on top-r4c, stopped at its global route with 32 overflows
     - -218.1 after repair
     - 
     - +15.0 after repair
     - 32
     - 
     - 
     - :doc:`top-r4`
   * - top-r4c-signoff
     - ``ntd_top``
     - sign-off of top-r4c, SIGNOFF FAIL on the trunk's supply pins and stale rows, slack and electrical open
     - -76.1
     - -2,482
     - -30.3
     - 
     - 0
     - 5,127
     - :doc:`top-r4`
   * - top-r4c-rows
     - ``ntd_top``
     - grid, slack, clocks and electrical again, trunk tied, rows renewed: grid pass, the rest open
     - -76.1
     - -2,482
     - -30.3
     - 
     - 
     - 
     - :doc:`top-r4`
   * - lane-fill-eco-signoff-2
     - ``ntd_lane``
     - sign-off of lane-fill-eco again with both misses listed, SIGNOFF OPEN
     - -14.7
     - -21.9
     - +11.6
     - 
     - 0
     - 9,174
     - :doc:`lane-fill`
   * - top-r4c-signoff-2
     - ``ntd_top``
     - sign-off of top-r4c with the trunk tied, SIGNOFF FAIL on levels alone (OPEN when run after the lane's), slack, clocks and electrical open
     - -76.1
     - -2,482
     - -30.3
     - 
     - 0
     - 5,127
     - :doc:`top-r4`
   * - lane-input-eco
     - ``ntd_lane``
     - ECO on lane-fill: one clock pin moved, hold at TT too, 40 ps minimum input delay; detailed route 31.6 min at 25.5 GB, flow's final report with the job budget at 600 ps
     - -5.93
     - -43.6
     - 
     - 
     - 0
     - 
     - :doc:`lane-inputs`
   * - lane-input-eco-signoff-2
     - ``ntd_lane``
     - sign-off of lane-input-eco with the job budget at 500 ps and the lane's pending rows removed, SIGNOFF PASS
     - +1.8
     - 0
     - +12.0
     - 
     - 0
     - 9,172
     - :doc:`lane-inputs`
   * - top-r4c-eco
     - ``ntd_top``
     - ECO on top-r4c with the views of lane-input-eco: 17 clock pins moved, 122 clock delay buffers, repair, new global route (no overflow), detailed route 48.6 min at 29.0 GB; flow's final report
     - -28.3
     - -179.8
     - -31.9 (TT)
     - 0
     - 0
     - 
     - :doc:`top-r4c-eco`
   * - top-r4c-eco-signoff
     - ``ntd_top``
     - sign-off of top-r4c-eco, SIGNOFF FAIL on record alone, slack, clocks and electrical open
     - -28.3
     - -179.8
     - -29.6
     - 
     - 0
     - 5,248
     - :doc:`top-r4c-eco`
   * - lane-fill-pads-eco
     - ``ntd_lane``
     - ECO on lane-fill with the fill inputs' hold buffers taken off (818), 7 threads; stopped in detailed routing for memory beside the top's sign-off, and ended by the kernel at 24.6 GB in its second attempt
     - +8.3 (estimate)
     - 
     - +15.0 (estimate)
     - 
     - 
     - 
     - :doc:`top-r4c-eco`
   * - top-r4c-eco-signoff-2
     - ``ntd_top``
     - sign-off of top-r4c-eco again with the rows renewed and ``--record``, SIGNOFF OPEN on slack, clocks and electrical
     - -28.3
     - -179.8
     - -29.6
     - 
     - 0
     - 5,248
     - :doc:`top-r4c-eco`
   * - lane-fill-pads-eco-3
     - ``ntd_lane``
     - ECO on lane-fill with the 818 hold buffers of ``wfill_*`` taken off, 8 threads, alone; detailed route 32.3 min at 25.5 GB; flow's final report
     - -1.71
     - -2.61
     - 
     - 0
     - 0
     - 
     - :doc:`lane-fill-pads`
   * - lane-fill-pads-signoff
     - ``ntd_lane``
     - sign-off of lane-fill-pads-eco-3, SIGNOFF FAIL on hold in ``shift`` at ``wfill_*`` (minimum input delay 0 in ``shift``)
     - +9.3
     - 0
     - -20.8
     - 
     - 0
     - 9,110
     - :doc:`lane-fill-pads`
   * - lane-fill-pads-signoff-2
     - ``ntd_lane``
     - sign-off of lane-fill-pads-eco-3 with the 40 ps minimum in ``shift`` too and ``--record``, SIGNOFF PASS
     - +9.3
     - 0
     - +11.3
     - 
     - 0
     - 9,110
     - :doc:`lane-fill-pads`
   * - top-band-eco-1
     - ``ntd_top``
     - ECO on top-r4c with the views of lane-fill-pads-eco-3, M6 and M7 unreserved in the global route, clock network held in repair, hold repaired again on the global route; detailed route 49.4 min at 28.5 GB; flow's final report
     - -67.5
     - -269.2
     - -1.6
     - 0
     - 0
     - 
     - :doc:`top-bands`
   * - top-band-eco-2
     - ``ntd_top``
     - as top-band-eco-1 with the clock trunk at double spacing; detailed route 59.1 min at 28.5 GB; flow's final report
     - -29.6
     - -126.7
     - +1.2
     - 0
     - 0
     - 
     - :doc:`top-bands`
   * - top-band-eco-2-signoff
     - ``ntd_top``
     - sign-off of top-band-eco-2 with ``--record``, SIGNOFF FAIL on slack (FF hold at ``scan_in[17]`` without a pending row), electrical open
     - -29.6
     - -126.7
     - -3.4
     - 
     - 0
     - 5,244
     - :doc:`top-bands`
   * - top-band-eco-2-slack
     - ``ntd_top``
     - ``--only slack`` on top-band-eco-2 with the hold row added, slack open
     - -29.6
     - -126.7
     - -3.4
     - 
     - 
     - 
     - :doc:`top-bands`
   * - top-band-eco-2-signoff-2
     - ``ntd_top``
     - sign-off of top-band-eco-2 again with the rows renewed and ``--record``, SIGNOFF OPEN on slack and electrical
     - -29.6
     - -126.7
     - -3.4
     - 
     - 0
     - 5,244
     - :doc:`top-bands`
   * - top-eco2-1
     - ``ntd_top``
     - second ECO on top-band-eco-2, window at 487 ps in front of drivers; stopped in the skew step (STA-0116, a script error)
     - -4.1
     - 
     - -7.3
     - 
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco2-2
     - ``ntd_top``
     - window at 460 ps on the clock pins, capture skew; repair +13.1 / +15.0 ps; global route -21.8 ps; stopped in the slew step (a script error)
     - -21.8
     - 
     - 
     - 0
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco2-3
     - ``ntd_top``
     - with the launch step; stopped by hand (the step read the clock pin's own slack)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco2-4
     - ``ntd_top``
     - launch and capture steps, +13.1 / +15.0 ps before the global route, -36.8 ps on it (fill bus); stopped with EST-0104 at insert_buffer on the global routes
     - -36.8
     - 
     - +9.0
     - 0
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco2-5
     - ``ntd_top``
     - window at 450 ps with the launch check; stopped with EST-0104 after a pin move
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco2-6
     - ``ntd_top``
     - second ECO complete; +12.5 / +15.0 ps before and +2.8 / +21.7 ps after the repair on the global route; detailed route 56.4 min at 29.3 GB; flow's final report
     - -8.0
     - -9.1
     - 
     - 0
     - 0
     - 
     - :doc:`top-eco2`
   * - top-eco2-6-quick
     - ``ntd_top``
     - ``--only slack,electrical,clocks`` on top-eco2-6, slack and electrical open, clocks pass
     - -8.0
     - -9.1
     - -0.7
     - 
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco2-6-signoff
     - ``ntd_top``
     - sign-off of top-eco2-6 (nets renamed) with ``--record``, SIGNOFF FAIL on clocks (13 clock pins at 65.2 ps at TT, row added after the start), slack and electrical open
     - -8.0
     - -9.1
     - -0.7
     - 
     - 0
     - 5,395
     - :doc:`top-eco2`
   * - top-eco2-6-clocks
     - ``ntd_top``
     - ``--only clocks`` on top-eco2-6 with the clocks row
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco3-1
     - ``ntd_top``
     - third ECO on top-eco2-6; stopped with STA-0116 (a cell name matched one library cell a corner)
     - -8.0
     - 
     - -0.7
     - 
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco3-2
     - ``ntd_top``
     - three window buffers made BUFx12f, 4 launch registers moved; stopped by hand when its window put a BUFx6f on 33 pins again
     - -8.0
     - 
     - -0.7
     - 
     - 
     - 
     - :doc:`top-eco2`
   * - top-eco3-3
     - ``ntd_top``
     - third ECO with the stronger window buffers; +21.8 / +15.1 ps after its repair on the estimate; incremental detailed route stopped at 322,877 markers a tenth of the way through its first pass
     - +21.8
     - 
     - +15.1
     - 
     - 322,877
     - 
     - :doc:`top-eco2`
   * - top-eco3-4
     - ``ntd_top``
     - third ECO routed from a new global route; +20.2 / +25.0 ps after the repair on the global route; detailed route 62.8 min at 29.9 GB; flow's final report
     - -8.1
     - -8.1
     - 
     - 0
     - 0
     - 
     - :doc:`top-eco4`
   * - top-eco3-4-quick
     - ``ntd_top``
     - ``--only slack,electrical,clocks`` on top-eco3-4; setup SS -8.1 ps on 1 endpoint, hold, slew and clock slew met; FAIL on three pending rows under which nothing failed
     - -8.1
     - -8.1
     - +13.1
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-1
     - ``ntd_top``
     - threshold swaps on top-eco3-4; segmentation fault reading a path's pins
     - -8.1
     - 
     - +10.8
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-2
     - ``ntd_top``
     - threshold swaps; capture register only, the launch clock's delay buffers not found; stopped by hand
     - -2.1
     - 
     - +10.8
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-3
     - ``ntd_top``
     - as top-eco4-2 with a second lookup of the clock pin; same result; stopped by hand
     - -2.1
     - 
     - +10.8
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-4
     - ``ntd_top``
     - as top-eco4-3 with each candidate logged; same result; stopped by hand
     - -2.1
     - 
     - +10.8
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-5
     - ``ntd_top``
     - launch clock walked back by net drivers; ranked by setup alone, 2 swaps; stopped by hand for the hold rule
     - +10.9
     - 
     - +6.2
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-6
     - ``ntd_top``
     - 2 swaps (``clkdelay_5336804``, ``u_merge/tex_data[25]``), finish steps and GDS; flow's figures on its extraction
     - +10.2
     - 
     - +9.4
     - 
     - 0
     - 
     - :doc:`top-eco4`
   * - top-eco4-quick
     - ``ntd_top``
     - ``--only slack,electrical,clocks`` on top-eco4; setup and hold met, FAIL on pending rows under which nothing failed
     - +10.2
     - 
     - +9.35
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-electrical
     - ``ntd_top``
     - ``--only electrical`` on top-eco4 with the lane views that give each input 320 ps; 127 lane input pins over at SS, worst 1,081 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco5-1
     - ``ntd_top``
     - fifth ECO with the lane views' library default only; stopped during its extraction
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco4-signoff
     - ``ntd_top``
     - full sign-off of top-eco4 with ``--record``, stopped by hand after the grid group to leave memory to the detailed route of top-eco5-2
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco5-2
     - ``ntd_top``
     - fifth ECO with the lane views' input limit: 425 slew buffers on 235 nets; +20.1 / +25.0 ps after the repair on the global route; detailed route 58.0 min at 28.6 GB; flow's final report
     - +12.7
     - 
     - +6.9
     - 0
     - 0
     - 
     - :doc:`top-eco4`
   * - top-eco5-2-quick
     - ``ntd_top``
     - ``--only slack,electrical,clocks`` on top-eco5-2; slack and clocks pass, 3 lane input pins over the slew limit (worst 417.3 ps)
     - +12.7
     - 
     - +10.6
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco6-1
     - ``ntd_top``
     - sixth ECO, 3 buffers on the far branches of the entry bus, incremental route; killed by the kernel for memory at its detailed route's first iteration (27.6 GB) beside a sign-off run
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-eco4`
   * - top-eco5-2-signoff
     - ``ntd_top``
     - sign-off of top-eco5-2 with ``--record``, SIGNOFF OPEN on electrical (3 lane input pins over the slew limit), 28 groups pass
     - +12.7
     - 
     - +10.6
     - 
     - 0
     - 5,587
     - :doc:`top-eco4`
   * - top-eco6-2
     - ``ntd_top``
     - sixth ECO alone on 12 threads; incremental detailed route at 342,619 markers a tenth of the way and 751,492 at three tenths of its first pass, stopped
     - 
     - 
     - 
     - 
     - 751,492
     - 
     - :doc:`top-eco4`
   * - top-eco7-1
     - ``ntd_top``
     - seventh ECO on top-eco5-2, the lane views' setup at the slew limit: 63 slew buffers before the new global route, 7 branch buffers from the slew check on it, +20.1 / +25.0 ps after the repair on the global routes; detailed route 50.0 min at 30.1 GB on 12 threads; flow's final report
     - -1.5
     - -1.5
     - +10.8
     - 0
     - 0
     - 
     - :doc:`top-eco7`
   * - top-eco7-1-quick
     - ``ntd_top``
     - ``--only slack,electrical,clocks`` on top-eco7-1; setup misses on 1 endpoint, 1 lane pin at 326.1 ps, clocks pass
     - -1.5
     - -1.5
     - +13.8
     - 
     - 
     - 
     - :doc:`top-eco7`
   * - top-eco8-1
     - ``ntd_top``
     - eighth ECO, threshold swaps on top-eco7-1: the driver of the slew pin and the worst path's launch register to SLVT; its database written after extraction; flow's final report
     - +6.4
     - 
     - +10.8
     - 
     - 
     - 
     - :doc:`top-eco7`
   * - top-eco8-1-signoff
     - ``ntd_top``
     - sign-off of top-eco8-1 with ``--record``: slack and electrical pass; lvs fails on 3 line ends missing from the GDS, and routing on 18 rules, 4,135 markers in the 12 that the log prints (most of them corner spacing on M2 to M5), both from wires that extraction had rewritten and stripped of their patches; stopped during drc
     - +6.4
     - 
     - +13.8
     - 
     - 
     - 
     - :doc:`top-eco7`
   * - top-eco8-2
     - ``ntd_top``
     - eighth ECO again, the same 2 swaps made on a fresh copy of top-eco7-1 (``flow/common/vt_apply.tcl``); flow's final report
     - +6.4
     - 
     - +10.8
     - 
     - 
     - 
     - :doc:`top-eco7`
   * - top-eco8-2-signoff
     - ``ntd_top``
     - sign-off of top-eco8-2 with ``--record``, SIGNOFF PASS, 29 groups pass
     - +6.4
     - 
     - +13.8
     - 
     - 0
     - 5,642
     - :doc:`top-eco7`
   * - release-1 lane-flow
     - ``ntd_lane``
     - ``make signoff`` from a clean clone of ``256d175``, the lane's flow on 8 threads; flow's final report
     - -33.1
     - -443.5
     - 
     - 
     - 0
     - 
     - :doc:`rebuild`
   * - release-1 lane-eco
     - ``ntd_lane``
     - the lane's ECO in the same run; flow's final report
     - -15.2
     - -52.4
     - 
     - 
     - 0
     - 
     - :doc:`rebuild`
   * - release-1 lane-signoff
     - ``ntd_lane``
     - sign-off of the ECO lane, failed on setup at SS (7 endpoints); run stopped in the top's clock tree step
     - -15.1
     - -52.4
     - 
     - 
     - 
     - 
     - :doc:`rebuild`
   * - lane-vt-trial
     - ``ntd_lane``
     - threshold swaps (``make lane-vt``) on a copy of release-1's ECO lane, 4 cells to SLVT
     - +5.8
     - 
     - +1.9
     - 
     - 0
     - 
     - :doc:`rebuild`
   * - lane-vt-trial-signoff
     - ``ntd_lane``
     - sign-off of lane-vt-trial, SIGNOFF PASS, 29 groups pass
     - +5.8
     - 
     - +1.9
     - 
     - 0
     - 9,004.9
     - :doc:`rebuild`
   * - top-trial-grt
     - ``ntd_top``
     - the top's flow through global routing on lane-vt-trial's views, 6 threads; flow's report after global routing
     - -31.9
     - -939.7
     - 
     - 0
     - 
     - 
     - :doc:`rebuild`
   * - release-2 lane-vt
     - ``ntd_lane``
     - ``make signoff`` from a clean clone of ``f2e4677``: lane flow, ECO and the same 4 swaps as lane-vt-trial; views identical to its
     - +5.8
     - 
     - +1.9
     - 
     - 0
     - 
     - :doc:`rebuild`
   * - release-2 lane-signoff
     - ``ntd_lane``
     - sign-off of release-2's lane, SIGNOFF PASS, 28 groups pass; ``--release`` on it also SIGNOFF PASS
     - +5.8
     - 
     - +1.9
     - 
     - 0
     - 9,004.9
     - :doc:`rebuild`
   * - release-2 top-flow
     - ``ntd_top``
     - the top's flow to GDS on release-2's lane views, 10 threads; flow's final report
     - -54.9
     - -240.5
     - -12.4
     - 0
     - 0
     - 
     - :doc:`rebuild`
   * - release-2 top-rebuild1
     - ``ntd_top``
     - first rebuild stage, failed in detailed routing (DRT-0222 on a leaf buffer that the clock-pin moves had emptied); figures on the new global routes after its repair
     - -2.2
     - 
     - +4.2
     - 0
     - 
     - 
     - :doc:`rebuild`
   * - release-3 lane-signoff
     - ``ntd_lane``
     - ``make signoff`` from a clean clone of ``cef8b64``: lane flow, ECO, swaps and views identical to release-2's; sign-off SIGNOFF PASS, 28 groups; ``--release`` SIGNOFF PASS
     - +5.8
     - 
     - +1.9
     - 
     - 0
     - 9,004.9
     - :doc:`rebuild`
   * - release-3 top-flow
     - ``ntd_top``
     - the top's flow to GDS on release-3's lane views, 10 threads; same routed top as release-2's; flow's final report
     - -54.9
     - -240.5
     - -12.4
     - 0
     - 0
     - 
     - :doc:`rebuild`
   * - release-3 top-rebuild1
     - ``ntd_top``
     - first rebuild stage with the emptied-leaf fix, 10 threads, 0 markers; flow's final report
     - -7.9
     - -15.8
     - +2.4
     - 0
     - 0
     - 
     - :doc:`rebuild`
   * - release-4 lane-flow, third start
     - ``ntd_lane``
     - flow of the repaired RTL with the weight SRAM checks derated, 12 threads, 0 markers; flow's final report
     - -14.2
     - -312.0
     - +3.3
     - 0
     - 0
     - 9,178
     - :doc:`rebuild`
   * - release-4 lane-eco
     - ``ntd_lane``
     - lane ECO on the release-4 lane, 12 threads, 0 markers; flow's final report
     - -6.9
     - -76.8
     - +5.8
     - 0
     - 0
     - 9,259
     - :doc:`rebuild`
   * - release-4 lane-vt
     - ``ntd_lane``
     - 2 cells swapped to SLVT on the routed lane; swap script's timing
     - +6.7
     - 0
     - +7.1
     - 0
     - 0
     - 
     - :doc:`rebuild`
   * - release-4 lane-signoff
     - ``ntd_lane``
     - sign-off of the repaired lane, SIGNOFF PASS, 28 groups; setup SS, hold FF
     - +4.1
     - 0
     - +7.1
     - 0
     - 0
     - 9,194.7
     - :doc:`rebuild`
   * - release-4 top-flow
     - ``ntd_top``
     - top flow on the release-4 lane views, 11 threads; flow's final report (2 slew violations)
     - -29.3
     - -190.7
     - -12.7
     - 0
     - 0
     - 5,750
     - :doc:`rebuild`
   * - release-4 top-rebuild1
     - ``ntd_top``
     - first rebuild stage, 14 threads; flow's final report (2 slew violations)
     - -17.2
     - -471.7
     - -4.3
     - 0
     - 0
     - 5,997
     - :doc:`rebuild`
   * - release-4 top-rebuild2
     - ``ntd_top``
     - second rebuild stage, 14 threads; flow's final report (1 slew violation, 330.1 ps)
     - +23.9
     - 0
     - +9.6
     - 0
     - 0
     - 6,028
     - :doc:`rebuild`
   * - release-4 top-signoff, stopped
     - ``ntd_top``
     - sign-off of the top before ``9f85c4a``, stopped after 22 groups passed and before 7; setup SS, hold FF
     - +23.9
     - 0
     - +13.0
     - 
     - 
     - 
     - :doc:`rebuild`
   * - release-5 top-flow
     - ``ntd_top``
     - top flow of commit ``9f85c4a`` on ``release-4``'s lane views, 11 threads; flow's final report (15 slew violations)
     - -84.4
     - -6,390.9
     - -11.4
     - 0
     - 0
     - 5,725
     - :doc:`rebuild`
   * - release-5 top-rebuild1
     - ``ntd_top``
     - first rebuild stage, 14 threads; flow's final report
     - -44.5
     - -140.3
     - +6.7
     - 0
     - 0
     - 5,972
     - :doc:`rebuild`
   * - release-5 top-rebuild2
     - ``ntd_top``
     - second rebuild stage, 14 threads; flow's final report
     - -26.0
     - -1,664.0
     - +11.2
     - 0
     - 0
     - 6,024
     - :doc:`rebuild`
   * - top-vtfix
     - ``ntd_top``
     - threshold swaps on a copy of release-5's second stage with the fixed script, 7 swaps; the swaps' own timing
     - -8.2
     - 
     - +9.9
     - 
     - 
     - 
     - :doc:`rebuild`
   * - release-6 lane-signoff
     - ``ntd_lane``
     - sign-off with the release bars, 4 threads; SIGNOFF PASS
     - +4.1
     - 
     - +7.1
     - 
     - 0
     - 9,195
     - :doc:`rebuild`
   * - release-6 top-flow
     - ``ntd_top``
     - top flow of commit ``b9338d7``, detailed route ended after the router's passes 0 and 1, 11 threads; markers left for the first rebuild stage's new route
     - 
     - 
     - 
     - 
     - 2,335
     - 
     - :doc:`rebuild`
   * - release-7 lane-signoff
     - ``ntd_lane``
     - sign-off with the release bars on commit ``f4f706f``, 4 threads; SIGNOFF PASS
     - +4.1
     - 
     - +7.1
     - 
     - 0
     - 9,195
     - :doc:`rebuild`
   * - release-7 top-flow
     - ``ntd_top``
     - top flow of commit ``f4f706f`` on release-7's lane views, 11 threads; global route
     - -54.0
     - -1,988.3
     - -4.0
     - 0
     - 
     - 
     - :doc:`rebuild`
   * - release-8 lane-signoff
     - ``ntd_lane``
     - sign-off with the release bars on commit ``e6faa33``, 4 threads; SIGNOFF PASS
     - +4.1
     - 
     - +7.1
     - 
     - 0
     - 9,195
     - :doc:`rebuild`
   * - release-8 top-flow
     - ``ntd_top``
     - top flow of commit ``e6faa33`` on release-8's lane views, 11 threads; global route
     - -54.0
     - -1,988.3
     - -4.0
     - 0
     - 
     - 
     - :doc:`rebuild`
   * - probe-cts-clones
     - ``ntd_top``
     - scratch top of ``4666f5f`` on views of a placed lane, tree stage, 3 threads; read by hand: 54 clock pins of ``g_result[3]`` on one clone of ``clktrunk_head2`` at 70 to 86 ps (SS, placement estimate)
     - -429.8
     - 
     - -36.3
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - probe-cts-groups
     - ``ntd_top``
     - ``flow/ntd_top/clock_groups.tcl`` by hand on probe-cts-clones's database, groups of 14: 26 to 33 ps on the groups
     - -425.0
     - 
     - -36.3
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - scratch-top-route
     - ``ntd_top``
     - tree stage again with the groups (commit ``dcf6eff``'s hook), global route and first-pass route, 11 threads; global route figures, markers after the first pass
     - -38.6
     - -1,211.5
     - 
     - 0
     - 2,416
     - 
     - :doc:`top-clock-groups`
   * - scratch-top-exceptions
     - ``ntd_top``
     - ``signoff run --only exceptions`` and then with ``--record`` on scratch-top-route's database: 18 exceptions, 6,354 excepted endpoints
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - smoke-clock-vt-top
     - ``ntd_top``
     - closing stage's script by hand on a copy of scratch-top-route, 3 swaps at most, 3 threads; setup after the swaps
     - +2.6
     - 
     - -16.5
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - smoke-clock-vt-tight
     - ``ntd_top``
     - the same with the clock pin limit at 20 ps as a bad input, 1 swap: two swaps refused for pins over their ceilings
     - -0.5
     - 
     - -16.6
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - scratch-rebuild1
     - ``ntd_top``
     - ``make top-rebuild1`` on scratch-top-route, 11 threads; repair on the new global routes (estimate), 0 clock pins moved; routed with 0 markers, no register clock pin over 41.0 ps at TT (probe-r1-slew)
     - +0.4
     - 
     - +19.5
     - 0
     - 0
     - 
     - :doc:`top-clock-groups`
   * - scratch-r1-signoff
     - ``ntd_top``
     - sign-off groups on scratch-rebuild1's final database, 3 threads: clocks (no register clock pin over 41.0 ps at TT), slack and 11 more groups passed
     - +1.7
     - 
     - +7.1
     - 
     - 0
     - 5,565
     - :doc:`top-clock-groups`
   * - scratch-rebuild3
     - ``ntd_top``
     - ``make top-rebuild3`` on scratch-rebuild1, 3 threads: 1 cell swapped to SLVT; stopped at the GDS merge (the scratch lane has no GDS)
     - +6.9
     - 
     - +0.6
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - scratch-close
     - ``ntd_top``
     - ``make top-close`` on scratch-rebuild3, 3 threads: no clock pin over 58 ps at SS, 0 swaps; stopped at the GDS merge
     - +6.9
     - 
     - +0.6
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - scratch-close-signoff
     - ``ntd_top``
     - sign-off's clocks, slack and electrical on scratch-close's database, 3 threads: passed, no register clock pin over 41.0 ps at TT
     - +6.9
     - 
     - +7.1
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - scratch-checks
     - ``ntd_top``
     - own flat timing and clock checks on scratch-close with release-11's finished lane, 1 core: flat hold FF -13.8 ps and skew across levels 102.8 ps at SS FAILED, both on g_result[1]'s stage (a top set against a tree-stage lane)
     - +7.0
     - 
     - -13.8
     - 
     - 
     - 
     - :doc:`top-clock-groups`
   * - probe-rel11-skew
     - ``ntd_top``
     - register clock arrivals of release-11's top after its flow (placement estimate): g_result[1]'s stage on the same three late leaves of column 0 as the scratch top
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`top-clock-groups`
