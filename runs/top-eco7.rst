Top ECO on the global routes, and the lane's views at the slew limit
====================================================================

Cause
-----

Sign-off of ``top-eco5-2`` left 3 lane input pins over the 320 ps slew limit, and the own flat check missed setup by 6.3 ps on a path that the top alone read at +43.3 ps. Both were read from the routed database of ``top-eco5-2``.

The three slew pins are the far branches of entry bits that feed two lanes from one repeater beside the nearer lane. In the final DEF the branch of ``net30650`` to ``u_lane3/entry_data[16]`` runs from x = 343.7 um to 498.5 um on M2 at y = 146.2 um, in the bus strip just north of the lanes::

    - net30650 ( u_lane3 entry_data[16] ) ( u_lane2 entry_data[16] ) ( place30651 Y ) + USE SIGNAL
      ...
      NEW M2 ( 343701 146223 ) ( 498501 * )

M2 carried 13.9% of its tracks in that global route, so nothing forced the net there. The global router does not weigh a layer's resistance for a net that is not timing-critical, and the fifth ECO's slew repair had timed the branch on the placement estimate, which uses the kit's average wire resistance. A fresh global route of the same netlist (probe on ``top-eco5-2``) put a different set of 13 lane pins over 256 ps and 5 over 320 ps, so which branch lands on M2 changes with each route, and a repair before the route cannot know it.

The flat miss comes from the lane's timing view. ``write_timing_model`` gives each input one setup value, which was taken at an ideal input slew. At ``entry_data[252]`` of ``u_lane0`` the lane alone read +134.7 ps with an ideal slew and +70.4 ps at 320 ps, while the top drove the pin at a real slew.

Fix
---

- ``flow/common/timing_view.tcl`` sets the input slew of every data input to the kit's limit for the maximum and to 0 for the minimum before the view is written, so that each setup value holds for any slew up to the ``max_transition`` that the view also gives the pin, and each hold value for the fastest arrival. Only the setup values changed (1,372 lines in each corner's view), the LEF is identical. Through the new views ``top-eco5-2`` reads setup SS -40.6 ps on 10 endpoints, the fill bus into ``u_lane3`` and bank entries into ``u_lane0`` (``u_lane0/entry_data[252]`` -18.0 ps).
- ``flow/common/eco.tcl`` reads the input pins of the hard macros again on its new global routes. Each net with loads over ``ECO_ROUTE_SLEW_PS`` gets a buffer halfway from its driver to them, inserted on the placement estimate and routed incrementally, and the global routes are read again, for up to three rounds. The top uses 256 ps, 20% under the limit, as its repair before the route does. The probe above found no pin over 256 ps after one round, and no EST-0104.
- ``make top-eco7`` runs the ECO on ``top-eco5-2`` with the new views and this check, and the fifth stage's settings otherwise. The sixth stage's script is removed.

Seventh ECO
-----------

``top-eco7-1`` ran on 12 threads. On the extraction of ``top-eco5-2`` and the new views it read setup SS -40.6 ps and hold +6.2 ps, with the 3 slew pins. The clock steps moved 2 launch registers to earlier nets and delayed no capture net. The repair before the new global route added 63 buffers on 52 nets for slew (the 20% margin), and its setup repair, which times changed nets on the placement estimate and the rest on the extraction, went from -35.8 ps to -127.0 ps with 80 buffers and 339 resized cells, because each buffer it put into an extracted bus net moved that net to the scaled estimate. Hold was repaired to +15.0 ps. The new global route read -31.6 ps, so that reading was the estimate's.

The slew check on the new global routes found 7 lane pins over 256 ps, up to 396.9 ps at ``u_lane0/entry_data[134]``::

    [INFO FLW-0865] round 1: u_lane0/entry_data[134] at 396.9 ps on the global routes
    [INFO FLW-0865] round 1: u_lane3/entry_data[31] at 371.1 ps on the global routes
    [INFO FLW-0866] round 1: 7 nets with macro pins over 256 ps
    [INFO FLW-0866] round 2: 0 nets with macro pins over 256 ps

With a buffer on each of the 7 branches, the repair on the global routes took setup from -31.6 ps to +20.1 ps with 46 buffers and 358 resized cells (243 of them to a faster threshold) and hold to +25.0 ps with 43 buffers, for +8.4 ps and +25.0 ps on the final global routes, with no overflow. Detailed routing took 50.0 minutes at a peak of 30.1 GB, alone, and ended with no marker.

``top-eco7-1-quick`` (``--only slack,electrical,clocks``) read::

    fail setup/func/SS: -0.001478 ns (at least 0), g_result[3].u_stage/held_data[13]$_DFFE_PP_/QN to u_merge/tex_data[13]$_DFFE_PP_/D; 1 of 10494 endpoints miss
    fail slew/func/SS: 1 pins over; worst u_lane0/entry_data[210] 0.3261 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed

The pin over the limit is at the end of a 158 um branch from ``place29782`` beside ``u_lane1``, 101 um of it on M6 and 40 um on M2, which the check on the global routes had read under 256 ps. The flow's final report read the same two figures.

Eighth ECO
----------

``make top-eco8`` runs the threshold swaps of the fourth stage on ``top-eco7-1``, with one step ahead of them: the driver of each pin over the slew limit goes to SLVT where that clears the violation and keeps hold above 5 ps. ``top-eco8-1``::

    [INFO FLW-0840] before the swaps: setup -1.5 ps, hold 13.8 ps, 1 slew and 0 capacitance violations
    [INFO FLW-0848] u_lane0/entry_data[210]: place29782 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, 0 slew violations left, setup -1.5 ps, hold 13.8 ps
    [INFO FLW-0842] g_result\[3\].u_stage/held_data\[13\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: setup 6.4 ps, hold 13.8 ps
    [INFO FLW-0843] 2 cells swapped to SLVT, setup 6.4 ps, hold 13.8 ps

Its final report read setup SS +6.4 ps, hold +10.8 ps and no slew or capacitance violation. The sign-off run ``top-eco8-1-signoff`` (with ``--record``) passed ``slack`` and ``electrical`` and failed ``lvs`` and ``routing``::

    FAIL  lvs          6 of 7 items passed, 1204 s
            fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 129.447 um, on M2 at 37.056 159.525 um, on M2 at 549.474 208.125 um
    FAIL  routing      5 of 23 items passed, 2766 s
            fail rules/Corner_Spacing/M3: 2422 in .../routing/violations.txt: bank_addr[106] and g_bank[1].u_bank/_0448_ at 193.095 150.996 um, ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The three places are line ends of signal wires that the stage had not touched. In the DEF of ``top-eco7-1`` the wire of ``net39679`` starts with a stub of its own, ``M2 ( 9117 129447 0 ) ( 9120 * )``. In that of ``top-eco8-1`` the same wire is one path, ``... VIA23 ( 9120 * ) ( 9117 * 0 )``, and the GDS holds it as a path from 9.189 to 9.117 um with no end extension, 3 nm short of the database's shape. The whole database had been written again in that form (its DEF has 1.13 M lines against 1.82 M, and 3 patch rectangles against 61,428), because the swap script extracts the routed database, and extraction orders the wires of every net into connected paths and drops the router's patches, and the script wrote the database after it. The missing patches gave the routing check 4,135 markers in the 12 rules that its log prints (2,422 of corner spacing on M3), and 6 rules more, and the run was stopped during its drc group. The fourth stage had the same fault, which went unseen because its database was never signed off in full (``top-eco5-1`` was stopped after the grid group). The three nets are the only ones of the DEF where a path turns into a stub of 3 nm with no extension. The swap script therefore writes only its list of swaps, and ``flow/common/vt_apply.tcl`` makes them on a fresh copy of the routed database, which is never extracted. ``top-eco8-2`` made the same 2 swaps that way, and its DEF has the line count and the 61,428 patches of ``top-eco7-1`` again.

Sign-off
--------

``top-eco8-2-signoff`` is the full run with ``--record`` on ``top-eco8-2``, with no pending row::

    PASS  electrical   13 of 13 items passed, 458 s
    PASS  slack        36 of 36 items passed, 459 s
    PASS  clocks       16 of 16 items passed, 850 s
    PASS  lvs          7 of 7 items passed, 1038 s
    PASS  routing      6 of 6 items passed, 2259 s
    PASS  drc          3 of 3 items passed, 3565 s
    SIGNOFF PASS ntd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-eco5-2-signoff``
     - ``top-eco8-2-signoff``
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - setup, func, SS / TT / FF (ps)
     - +12.7 / +142.9 / +188.1
     - +6.4 / +139.8 / +182.8
   * - setup, shift, SS (ps)
     - +4,356
     - +4,264
   * - hold, SS / TT / FF (ps)
     - +45.2 / +29.1 / +10.6
     - +44.4 / +29.9 / +13.8
   * - lane pins over the slew limit, SS
     - 3, up to 417.3 ps
     - 0
   * - clock slew at TT (ps)
     - 54.3
     - 52.9
   * - port registers from the mean, SS (ps)
     - 27.8
     - 29.6
   * - static drop, VDD / VSS
     - 0.86% / 0.82%
     - 0.82% / 0.78%
   * - cell area (um2)
     - 5,587
     - 5,642

The worst setup path is ``g_result[3].u_stage/held_data[47]`` to ``u_merge/tex_data[47]``, the result path of the far lane into the merge unit, as on every stage since the third.

Own checks
----------

On the final database of ``top-eco8-2`` with the extraction of ``top-eco8-2-signoff`` and the lane of ``lane-fill-pads-eco-3``, every own check passes:

- flat timing in both modes at every corner: func setup SS +5.9 ps, TT +144.5 ps, FF +185.6 ps, shift setup SS +4,300.1 ps, hold SS +37.7 ps, TT +22.7 ps, FF +8.9 ps. The path from ``g_bank[7].u_bank/entry_data[28]`` into ``u_lane0``, which missed by 6.3 ps on ``top-eco5-2``, was repaired at the top once the lane's view asked for its real cost;
- the clock targets: insertion 541.2 ps, lane clock pins 295.9 to 304.7 ps from the port, insertion in the lanes 194.7 to 197.1 ps, skew in a lane 39.9 ps, across levels 90.1 ps at SS, 74.7 ps at TT and 66.6 ps at FF, the top's port registers 32.4 ps from their mean in ``func`` and 58.9 ps in ``shift`` at SS;
- the drop at 1.25 times the virus power, 1.01% on VDD and 0.96% on VSS against 2.0%, worst at ``place30027`` (221.7, 149.0 um), the repeater of the bus strip above ``u_lane1`` of the earlier stages; the four lanes carry 51.1 mW each at their supply pins;
- scan shift of the top's chains, the four-state simulation and the floorplan targets (top SLVT 12.4%, channels 9.94 to 10.08 um).

Each own check's bad input was run again on these inputs and failed as required (scan, flat timing, clocks, floorplan targets, four-state, IR at ten times the power). The flat check on ``top-eco8-1``, with that run's extraction, passed as well (func setup SS +5.9 ps); its clock check was stopped before its last sessions when that database was replaced.

Not done
--------

- ``make signoff`` was not run: a clean rebuild would take the top through its flow and seven ECO stages, well over 8 hours in series, and need not reproduce these databases.
- The lane was not signed off again. Its layout and netlist are those of ``lane-fill-pads-signoff-2``, and only its views were written again, with new setup values.
- The setup values at 320 ps are pessimistic for inputs that arrive sharper, up to about 60 ps on the bank entries and the fill bus. Views with each pin's own slew were not tried.
