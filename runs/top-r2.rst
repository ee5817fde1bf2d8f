Top grid, trunk and repair (runs top-r2 and top-r2-eco)
=======================================================

Run ``top-trunk-signoff`` failed the top on static drop (3.99% VDD, 4.36% VSS against 1.6%), setup at SS (-259.0 ps on the result bus from ``u_lane3``), hold at FF (-43.4 ps into the bank 3 SRAM) and 375 pins over the slew limit. Run ``top-r2`` rebuilt the top from its floorplan with the fixes below, and run ``top-r2-eco`` repaired the routed result with ``make top-eco``.

Grid
----

The grid changes come from the probes in :doc:`top-ir-probe`: M8 and M9 straps of 2.0 um alternating every 3.125 um, M7 every 5.4 um of each net, the top's M5 pairs every 2.7 um, and the lane's M6 supply pins drawn with 5.4 um pieces over each strap. The pieces are now written by the lane's abstract (``flow/ntd_lane/abstract_lef.tcl``). In ``top-r2`` they were laid over the pins in ``pdn_post.tcl`` instead, which left the lane master in the layout different from the LEF, and sign-off's ``macros`` check failed on it::

    FAIL  macros       10 of 11 items passed, 1010 s
            fail lef/ntd_lane: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD

With the pieces present before ``pdngen``, the grid got the same 6,414 VDD and 6,520 VSS vias between M6 and M7 as without them, so ``pdngen`` merges the overlapping pin shapes and the layout does not change.

Clock trunk
-----------

In ``top-trunk`` the west column's head hung on the spine's first buffer and needed 19 delay buffers to reach the lanes' arrival at SS. Its registers were then clocked 98 ps before the bank 3 SRAM at FF, where the delay chain is fast and the trunk's wire is not, and that was the hold miss::

    0.2753 ^ u_fill/pin_data[14]$_DFFE_PP_/CLK          (19 delay buffers after clktrunk_spine_1)
    0.3728 ^ g_bank[3].u_bank/u_memory/u_macro/clk     (clktrunk_tap1_1 and 6 delay buffers)
   -0.0434   slack (VIOLATED)

The west head now hangs on the first tap, as column 0's does, and each tap drives its lane's clock pin directly, without a buffer of its own. The balance step added no more than one buffer to any head::

    [INFO FLW-0786] column 0: registers at 494.7 ps, lane registers at 498.7 ps, 0 buffers of 14.6 ps added
    [INFO FLW-0786] column 1: registers at 493.7 ps, lane registers at 495.4 ps, 0 buffers of 14.6 ps added
    [INFO FLW-0786] column 2: registers at 492.8 ps, lane registers at 490.5 ps, 0 buffers of 14.0 ps added
    [INFO FLW-0786] column 3: registers at 496.6 ps, lane registers at 492.3 ps, 0 buffers of 14.0 ps added
    [INFO FLW-0786] column west: registers at 516.8 ps, lane registers at 498.7 ps, 0 buffers of 14.0 ps added

The lane pins are clocked at 324.5 to 332.7 ps in this estimate, against 344 to 349 ps in ``top-trunk``.

Estimate of the long buses
--------------------------

The failing result bus of ``top-trunk`` ran in three hops of about 150 um from ``u_lane3`` through the lane channels to the merge unit, each behind a placement buffer of size 2 or 3. Extraction read those nets at 1.7 to 2.1 times the placement estimate and 1.4 to 1.5 times the global router's. The global router's estimate was read again from the saved guides, which gave no wire for two of the nets:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Placement estimate (fF)
     - Global route estimate (fF)
     - Extracted (fF)
   * - ``u_merge/net19601`` (``place19602``)
     - 26.3
     - 33.1
     - 50.6
   * - ``u_merge/net15588`` (``place15589``)
     - 26.5
     - 33.1
     - 45.7
   * - ``u_merge/net15558`` (``place15559``)
     - 26.5
     - not read
     - 54.4
   * - ``u_merge/net15454`` (``place15455``)
     - 29.3
     - not read
     - 59.1

The top's placement estimate therefore takes 1.8 times the platform's signal wire capacitance (``flow/ntd_top/parasitics.tcl``), and the clock wires keep theirs, since the trunk's estimated lane pin arrival matched extraction within 3 ps in ``top-trunk``.

With that estimate the tree stage's repair worked on 1,591 failing endpoints, most of them the scan enable pins, because the flow's SDC held ``scan_en`` to one core cycle and its tree runs 600 um from the west port to ``u_lane3`` and the far banks. ``scan_en`` switches only in shift, where both clocks run at 10 ns, and sign-off holds it low in ``func``, so the flow's SDC now gives its paths the shift period (``set_max_delay 10000``). ``top-r2`` itself was built with the old line.

Routed result
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-trunk``
     - ``top-r2``
   * - global route: setup WNS, TNS (ps)
     - -60.8, -2,291
     - -83.8, -602
   * - global route: overflow
     - 0
     - 0
   * - detailed route: markers after the first pass, at the end
     - 7,425, 0
     - 10,118, 0
   * - detailed route: time, peak memory
     - 53 min, 22.1 GB
     - 52 min, 25.2 GB
   * - standard cell area (um2)
     - 3,514
     - 4,236

ECO
---

``make top-eco`` copies the routed top, extracts it, and repairs slew, setup and hold with every unchanged net at its extracted parasitics and every new or changed net at the placement estimate above (``flow/common/eco.tcl``). On ``top-r2`` extraction read setup -104.06 ps and hold -3.70 ps before the repair, with ``scan_en`` at the shift period::

    worst slack max -104.06
    worst slack min -3.70
    [INFO RSZ-0034] Found 211 slew violations.
    [INFO RSZ-0038] Inserted 241 buffers in 210 nets.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    worst slack max 0.21
    worst slack min 15.00

The first ECO kept the untouched wires and routed the 2,886 changed nets incrementally. A third of the way through its first pass the router counted 588,908 markers, against 10,118 for the whole first pass of ``top-r2``, so it was stopped, and the ECO routes the top again from its guides (``TOP_ECO_ROUTE = guides``).

The second ECO (``top-r2-eco-2``) routed every net again from its guides. The unchanged nets kept their routes of ``top-r2`` (``job_data[90]``: 1.46 um of M2, 28.6 um of M3 and 3.85 um of M4 in both), but the changed nets had been given new global routes without the flow's resistance-aware layer assignment. The buffered result-bus hops went through the lane channels on M2 and M3, and the flow's final report read 284 pins over the slew limit, up to 1,440 ps (``u_merge/net34793``: 82 fF and 13.4 kohm over 148 um).

The third ECO (``top-r2-eco-3``) gave the changed nets the resistance-aware assignment. It routed clean and signed off with hold met at every corner and the drop at 0.61% VDD and 0.56% VSS, but with setup and slew worse than before the ECO:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``top-trunk-signoff``
     - ``top-r2-signoff``
     - ``top-r2-eco-3-signoff``
   * - setup, func SS (ps)
     - -259.0 (101 endpoints)
     - -104.1 (15)
     - -246.1 (48)
   * - texel outputs, func SS (ps)
     - met
     - -63.0 (8)
     - -235.7 (16)
   * - hold, worst corner (ps)
     - -43.4 at FF (80)
     - -10.0 at FF (37)
     - met
   * - pins over the slew limit at SS
     - 375
     - 200
     - 171, and 1 over its capacitance limit
   * - static drop, VDD and VSS
     - 3.99%, 4.36%
     - 0.60%, 0.56%
     - 0.61%, 0.56%
   * - DRC, LVS, routing markers
     - clean
     - clean
     - clean

The worst hops are the ECO's own. The repair placed long-wire buffers at both ends of each lane crossing, and the changed nets' incremental global routes found the M6 bands over the lanes full, so they went round through the bus strip on M7, 400 um for a 148 um hop (``u_merge/net31204``: 179 um of M6 and 172 um of M7). The texel output registers that sit beside ``u_lane1`` reach the west port through one of those hops (94 fF, 410 ps).

A fourth ECO (``top-r2-eco-4``, ``TOP_ECO_ROUTE = global``) routes every net again from a new global route of the whole top, so that the router can share the bands among all nets as it did in ``top-r2``. Its global route had no overflow and used 1.39% of M7 against 1.09% in ``top-r2``. Its detailed routing was killed by the kernel's out-of-memory handler 10% into its first pass, at 20.5 GB beside the sign-off run of ``top-r2-eco-3`` and the own timing checks, and it has not been run again. The make chain still uses ``TOP_ECO_ROUTE = guides``, the setting of ``top-r2-eco-3``.
