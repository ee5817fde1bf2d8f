Top clock trunk, bus routing and lane abstract
==============================================

The first top layout (run ``top-base``, :doc:`top-route`) failed its sign-off run on three faults of its own structure: the stock clock tree, the far segments of the job bus and the lane abstract. Each was studied on the stage that it comes from, starting from the databases of ``top-base``, and the fixes went into run ``top-trunk``, which rebuilt the top from synthesis.

Clock tree
----------

The stock tree builder took the four lane clock pins as macro sinks and built one tree over the whole die for the top's 2,070 registers and the eight SRAM pins. Its buffers over the lanes were legalized into the channels and the bus strip, and the long wires left behind were buffered again by the clock net repair. The merge unit's leaf buffer ended up behind a wire with 505 ps of slew at its input, which is where sign-off found the worst hold miss (-138 ps at FF) and the worst port register (``u_merge/tex_data[44]`` 250 ps after the top's mean arrival at SS).

Two runs of the stock builder with more of its options were tried first on the same placement. Each was judged in a session of its own on the tree stage's database at SS, with placement parasitics and the platform's own clock wire estimate, and with the trunk below for comparison:

.. list-table::
   :header-rows: 1

   * - Run
     - Options
     - Lane pins (ps)
     - Top ``clk`` registers (ps)
     - Hold TNS (ps)
   * - ``top-cts-e1``
     - ``-obstruction_aware -balance_levels``
     - 454 to 535
     - 554 to 960
     - -36,121
   * - ``top-cts-e2``
     - as e1, with 50 um between buffers and clusters of 20 within 60 um
     - 484 to 565
     - 577 to 923
     - -19,792
   * - ``top-cts-trunk``
     - own trunk, below
     - 435 to 441
     - 588 to 745
     - -5,827

The flow's own repair after the tree, which estimates clock wires on M5, met hold on all three (+8.1, +6.7 and +14.9 ps). Both stock trees spread the top's registers over 350 ps or more, so the stock builder was given up for the top's upper levels. The top now has its own trunk (``flow/ntd_top/clock_trunk.tcl``). A spine of four buffers runs from the clock port along the middle of the bus strip to the channel between ``u_lane1`` and ``u_lane2``, splits into two runs of two buffers to the channels at the quarter points, and ends in one buffer above each lane's centre. There one buffer drives the lane's clock pin and another heads that lane column's top registers, which are those nearest to the lane's centre. The west column's registers, up to 170 um from the first tap, get a head of their own fed from the spine's first buffer. The tree builder then builds only the trees below the five heads and the register-port clock. After the tree, ``flow/ntd_top/clock_balance.tcl`` puts buffers in front of each head until the column's mean register arrival at SS is within half a buffer of its lane's registers, which the lane's slow view clocks 166 ps after its pin::

    [INFO FLW-0782] column sinks 501 219 218 138 994 (lanes 0 to 3, west), lane pins on clktrunk_lane0_clk, ...
    [INFO FLW-0786] column 0: registers at 483.9 ps, lane registers at 511.9 ps, 2 buffers of 16.0 ps added
    [INFO FLW-0786] column west: registers at 256.4 ps, lane registers at 508.1 ps, 16 buffers of 16.0 ps added
    ...
    [INFO FLW-0786] column 0: registers at 512.6 ps, lane registers at 511.8 ps, 0 buffers of 14.6 ps added
    [INFO FLW-0786] column 1: registers at 515.4 ps, lane registers at 515.0 ps, 0 buffers of 14.0 ps added
    [INFO FLW-0786] column 2: registers at 504.6 ps, lane registers at 510.4 ps, 0 buffers of 14.0 ps added
    [INFO FLW-0786] column 3: registers at 519.5 ps, lane registers at 514.5 ps, 0 buffers of 14.0 ps added
    [INFO FLW-0786] column west: registers at 504.7 ps, lane registers at 511.8 ps, 1 buffers of 14.0 ps added

With clock wires estimated on M5 the lane pins are at 344 to 349 ps, a little over the 340 ps that the plan gives the top, because the spine is 550 um long from the port on the west edge to the farthest tap.

Bus routing
-----------

In ``top-base`` the job bus to ``u_lane3`` had buffers in each channel, but the global router took its far segments up through the channel, along the bus strip and down the next channel, on M2 and M3. A segment of ``job_data[90]`` had 132 um of M2 and 180 um of M3, 1,071 ps of slew at ``u_lane3`` and 355 ps of wire delay. The reserved M6 band that the job pins face holds 123 tracks, which the platform's derating of 0.25 cuts to 92, against 134 job wires. Global routing was tried on the ``top-base`` clock tree database with settings that keep the long wires on the upper layers:

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``top-base``
     - platform's
     - -943.8
     -
     - -87.1
   * - ``top-grt-g2``
     - no derating on M6 and M7, 10% critical nets
     - -407.3
     - -15,451
     - -86.2
   * - ``top-grt-g1``
     - no derating on M6 and M7, resistance aware
     - -70.7
     - -1,527
     - -2.1

With resistance-aware layer assignment the job bus segments run straight over the lanes on M6 (about 150 um of M6 each), and the worst paths left were ``scan_en`` into the lanes, which only the flow's SDC times at the core clock, and the weight fill to ``u_lane3`` at -64 ps. The derating of M6 and M7 turned out to be stored with the floorplan, so a change to it in the global-route script does not reach a run that starts from an existing floorplan. Run ``top-trunk-b`` took the ``top-base`` placement with the clock trunk and resistance-aware global routing, and the platform's derating. At global route it read::

    globalroute__timing__setup__ws -61.933
    globalroute__timing__setup__tns -3116.11
    globalroute__timing__hold__ws 0.288825
    globalroute__timing__drv__max_slew 176

against -943.8 ps and -87.1 ps in ``top-base``. No overflow was left. The repair after the tree now keeps a setup margin of 40 ps for the weight fill paths. Run ``top-trunk-b`` was stopped in detailed routing when the abstract fault below was found.

Lane abstract
-------------

Sign-off's ``lvs`` on the ``top-base`` GDS reported::

    fail shorts: 46 shorts: bank_addr[0] to bank_addr[10] to bank_addr[118] to bank_addr[11], ...

The routing check, which reads the lane as its abstract, had passed. Every short lies within 0.3 um of a lane's north or west edge. The abstract obstructed M1 to M5 only inside a ring of 0.3 um that was meant to keep the edge pins free, which held while the abstract came from the placed lane. The routed lane has its pin jogs and vias in that ring (M2 to M5), so the top's router ran M2 and M4 wires along the edges over them, 3,040 contacts in all, for example the top's M4 wire ``net18793`` at 142.752 um across the whole north edge of ``u_lane0``, over the pin vias of 93 lane nets. The abstract now obstructs M1 to M5 up to the lane's edge, as OpenROAD's own abstract does, and keeps the M6 bands and supply pins free.

Rebuilt top
-----------

Run ``top-trunk`` rebuilt the top from synthesis on 8 threads in 89 minutes, with the clock trunk, resistance-aware global routing, the setup margin of 40 ps after the tree, and the lane views of run ``lane-base`` with the new abstract. Its placement and tree came out exactly as in the trials. Global routing left no overflow and read -60.8 ps of setup slack (TNS -2.29 ns) and -0.2 ps of hold. Detailed routing took 53 minutes and ended with no marker (7,425 after the first pass, 865, 494, 32, 1, 1, 0). The final report, on the flow's extraction, reads::

    finish__timing__setup__ws -258.997
    finish__timing__setup__tns -8372.53
    finish__timing__hold__ws -46.4128
    finish__timing__drv__setup_violation_count 104
    finish__timing__drv__hold_violation_count 82
    finish__timing__drv__max_slew 375

.. list-table::
   :header-rows: 1

   * - Figure, final report
     - ``top-base``
     - ``top-trunk``
   * - setup WNS (ps)
     - -904.3
     - -259.0
   * - setup TNS (ns)
     - -155.7
     - -8.4
   * - hold WNS (ps)
     - -135.6
     - -46.4
   * - pins over the slew limit
     - 
     - 375
   * - router markers
     - 0
     - 0

The worst setup path is now the result bus from ``u_lane3`` to the merge unit in the west column. The merge's select logic for that lane was placed in three places along the 450 um between them, and each hop is a long wire driven by a BUFx2 or BUFx3 from placement repair, with 480 to 550 ps of slew at its far end. The worst hold path runs from the fill unit's write data, clocked behind the west column's 18 delay buffers, to the bank 3 SRAM at FF, where those buffers are faster than the trunk's wires that they were matched to at SS. Both are left for repair on the routed top, since repair after global routing was too slow at this size.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/ntd_top.toml -j8 --record`` ran in full on the final layout of ``top-trunk``. A first attempt ran while the lane's recorded sign-off was rewriting its folder, so it found no lane run, counted the lanes at their Liberty power (97.6 mW for the whole top against 302 mW), and read a drop of only 1.60% and a levels failure for want of the lane's run. Those figures are not used. The second attempt, started once the lane's run had ended, gave::

    SIGNOFF FAIL ntd_top (not signed off): 25 passed; failed: ir, slack, electrical; open: levels;
    not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-signoff`` (``top-base``)
     - ``top-trunk-signoff``
   * - setup, func, SS / TT / FF
     - -904.3 / -684.3 / -553.8 ps
     - -259.0 / -37.5 / +96.2 ps
   * - hold, func and shift, SS / TT / FF
     - -85.1 / -119.1 / -138.1 ps
     - +16.5 / -17.6 / -43.4 ps
   * - output setup at ``scan_out[16]``, SS
     - -190.3 ps
     - met
   * - port registers from the mean, SS
     - 250.3 ps
     - met (at most 47.2 ps)
   * - pins over the slew limit, SS
     - 643
     - 375
   * - lvs shorts
     - 46
     - 0
   * - drc markers
     - 16
     - 0
   * - drop, VDD / VSS
     - 3.99% / 4.36%
     - 3.99% / 4.36%

Its misses in ir, slack and electrical were listed in ``signoff/pending`` after it had started, and levels is open because the lane's own run is open. The drop is unchanged, since the grid is the same and the worst point is the lane's own terminal at its centre. The project's own checks on the same layout read an insertion of 553.0 ps at SS against 595, 81.4 ps of skew across levels against 100, the top's port registers within 28.0 ps of their mean in ``func``, and the lane clock pins at 351.3 to 371.8 ps from the port against 340. Flat timing across both levels reads -263.2 ps of setup at SS and -43.4 ps of hold at FF, close to the sign-off figures on the lane's views. All 19 scan chains were flushed in the final netlists.
