Lane to GDS
===========

Run ``lane-base`` took ``ntd_lane`` from synthesis to GDS on 8 threads without clock gates (see the lane clock-tree record), with the four scan chains stitched after global placement and the SDC read again after the tree. It took 97 minutes, of which detailed routing took 51.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - detailed placement
     - -1.16
     - -3.68
     - 
     - 8,631
   * - after the tree and its repair
     - -0.50
     - -0.73
     - +14.8
     - 8,767
   * - global route and its repair
     - -2.53
     - -6.89
     - +14.4
     - 9,071
   * - final, extracted
     - -15.93
     - -433.4
     - +8.54
     - 9,071

Figures are the flow's own, at SS for setup and FF for hold, with both corners loaded. Cell area includes taps and excludes fill. Global routing ended with no overflow, and 31.7% of the routing resources in use. Antenna checks after global and detailed routing found no violation.

Detailed routing ended with three markers, unchanged over its last passes::

    violation type: Short
        srcs: net:read_data1\[253\] inst:u_memory1/u_ram
        bbox = (107.1860, 82.5120) - (107.2190, 82.5360) on Layer M4
    violation type: Short
        srcs: net:read_data0\[218\] inst:u_memory0/u_ram
    violation type: Metal Spacing
        srcs: net:read_data0\[218\] net:VDD

Both nets leave an SRAM output pin on M4, and the router kept the same access point on every pass. Extraction read 13 ps more setup loss than the global-route estimate, 94 endpoints in all, led by the threshold unit's bias select and clamp from ``u_threshold/first_check``::

    finish__timing__setup__ws -15.9265
    finish__timing__drv__setup_violation_count 94
    finish__clock__skew__setup 69.0114

The cell area of 9,071 um2 stands at 56.7% of the free core by the specification's definition, against the 54% that the lane was sized for. The extra 15,000 multiplexers of the enables account for the difference.

Repair on the routed lane
-------------------------

``make lane-eco`` repairs setup with a margin of 20 ps and hold on global-route parasitics, routes again only the nets of new, resized or moved cells and the nets with markers, and then runs fill, the final report and GDS again. A first trial, rerouting only the two marked nets, stopped in detailed routing on a pin that had no access point::

    [ERROR DRT-1231] Pin u_interp/_6648_/A does not have access point

The stage now rips up that cell's nets as well and tries again, up to four times. Run ``lane-eco`` on a copy of the routed lane then repaired setup with the 20 ps margin (global-route WNS from -2.55 ps to the margin, 8 hold buffers), ripped up 3,896 nets on new, resized or moved cells and the two marked nets, and routed again. The router went from 5,915 markers after its first pass to 274 after its second, and then stopped on the same pin::

    [ERROR DRT-1231] Pin u_interp/_6648_/A does not have access point
    [ERROR FLW-0775] detailed routing after the repair failed: DRT-1231

The retry found no pin name in the error that the router returns (the name is only in its log), so it could not rip up that cell. The same pin failed in both trials, before and after repair, which points at the cell's place beside its neighbours rather than at the wires. The lane's sign-off figures are therefore those of ``lane-base`` before any ECO. A next attempt should move or resize ``u_interp/_6648_`` before routing, and read the pin from the log.

The stage now runs on a copy of the routed lane in its own variant folder, so that the routed lane and its views stay as they are. The failing pin's cell, nets and neighbours were not changed by the repair, and only 25 untouched pins changed access point against the base route, so ripping up one cell's nets mends only the first pin that happens to fail. By default (``ECO_ROUTE=guides``) the stage therefore destroys every signal wire after the repair and routes the lane again from its guides, as the base lane was routed. ``ECO_ROUTE=incremental`` keeps the untouched wires, reads the router's messages through ``tee``, and falls back to the route from the guides on DRT-1231; that path has not yet run on the real router.

Run ``lane-eco-2`` completed on 4 threads in 102 minutes, 85 of them in detailed routing (21.6 GB at its peak). Repair added 109 setup buffers and 8 hold buffers, resized 1,181 cells (984 of them to another threshold voltage), and could not bring 684 endpoints inside the 20 ps margin. The router went from 23,096 markers to 3,047, 2,309 and finally 3, the same three at the SRAM pins ``read_data0[218]`` and ``read_data1[253]`` on M4, so ripping those nets up did not clear them.

.. list-table::
   :header-rows: 1

   * - Final report
     - ``lane-base``
     - ``lane-eco-2``
   * - setup WNS (ps)
     - -15.93
     - -11.71
   * - setup TNS (ps)
     - -433.4
     - -65.6
   * - setup endpoints failing
     - 94
     - 11
   * - hold WNS (ps)
     - +8.54
     - +7.97
   * - router markers
     - 3
     - 3
   * - cells
     - 77,183
     - 77,305

Its worst path is now ``u_threshold/third_output`` to ``u_results/result_data[51]``. The sign-off command has not been run on it, and the top, the hand-off and ``make signoff`` still use ``lane-base``, so its figures are not those of the lane in the README.

Repair on extracted parasitics
------------------------------

The ECO script is now shared by both levels (``flow/common/eco.tcl``). It extracts the routed database first, keeps every unchanged net at its extracted parasitics, gives new and changed nets the placement estimate, and repairs slew, capacitance, setup and hold. With the global router's estimate for the changed nets, ``repair_design`` on the lane stopped with RSZ-0074 (a net's route missing a pin). On ``lane-base`` the extraction read the sign-off figures again (-15.93 ps setup, +9.17 ps hold), and the repair reached +8.67 ps setup and +15.01 ps hold in its own view, with 42 slew buffers, 71 setup buffers, 715 resized cells and 116 hold buffers, and 3,168 nets to route again. This run, ``lane-eco-3``, was stopped twice in detailed routing, because the incremental route of the lane took 24 GB beside the top's own detailed routing. It has not been routed, and the lane in the README is still ``lane-base``.
