Top result stages
=================

Run ``top-r2-eco-3-signoff`` missed setup at SS by 246.1 ps on 48 endpoints and the texel outputs by 235.7 ps. Every failing path crossed the die in one cycle from a far lane's result pins into the merge unit: 313 ps of the lane's own clock-to-output, about 500 um of wire, a 4:1 select, and the ``take`` decision that enabled 72 texel registers. The placer then pulled the texel registers east beside ``u_lane1``, so the texel outputs crossed back to the west port. Three attempts changed the RTL of the result path and were judged at placement or global route on the grown lane's outline (run ``lane-grown``), with the lane's views from its placed and clock-tree databases.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Stage judged
     - Setup WNS at SS (ps)
     - Cause read from the path
   * - ``top-r3a``
     - arrival register in the merge unit, loaded every cycle from the selected lane
     - global route
     - -68.9 (TNS -471)
     - the select was placed beside ``u_lane2`` and its output crossed ``u_lane1`` back to the arrival register with a 787 ps slew, on top of the lane's clock-to-output
   * - ``top-r3b``
     - a one-entry result stage for each lane, ready from the stage's next state
     - placement
     - -123.8
     - ``lane_ready`` depended on the merge unit's ready through the stage, and the placer spread the stage between the lane and the merge unit, so the loop crossed two lanes twice
   * - ``top-r3c``
     - the stage's ready from its own state, and an inclusive region for each stage in the channel west of its lane, level with its result pins
     - global route
     - -56.3 (TNS -2,281)
     - no result path: the worst paths run from the slot tracker into the hash unit's scale registers; the stage of ``u_lane3`` reaches the texel registers with +39.8 ps

Figures are from each run's own reports and from a timing session on its database with the global router's parasitics. ``top-r3c`` placed every texel register within 6 um of the west edge, and global routing ended with no overflow. Its lane clock pins read 303 to 328 ps from the port at SS on the same parasitics.

Placement of ``top-r3c`` read -505.4 ps on ``scan_out[17]``: the top's second core chain ends on a register of bank 7, 560 um from its port, and the functional mode times scan outputs with the request port's budget. Repair at the clock tree and at global route brought it to +37.3 ps.

Routing, ECO and sign-off
-------------------------

Detailed routing of ``top-r3c`` took 46 minutes on 8 threads at a peak of 26.3 GB and ended with no marker. The ECO stage, ``top-r3-eco``, ran on a copy with ``TOP_ECO_ROUTE = global``: extraction of the routed top, repair on the extracted parasitics, then a new global route of every net with resistance-aware layers and a detailed route from scratch. Extraction read setup at SS at -101.7 ps on 113 endpoints, led by ``u_lane3/wfill_valid``. Repair inserted 111 slew buffers, 98 setup buffers and 40 hold buffers, resized 678 cells, and left -37.4 ps on 3 endpoints at ``u_lane3/job_data[53]`` with hold at +15.0 ps. The new global route had no overflow (914,717 um), and the detailed route ended with no marker at a peak of 27.2 GB. Its detailed route was paused for 33 minutes so that it did not run beside the lane's. The GDS was merged again with the ECO lane's layout.

The sign-off run ``top-r3-eco-signoff`` (all groups but DRC, which ran alone as ``top-r3-drc``) read SIGNOFF FAIL on electrical and clocks, because its pending rows still described the top before this round; its figures:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-r2-eco-3-signoff``
     - ``top-r3-eco-signoff``
   * - setup, func, SS
     - -246.1 ps, 48 endpoints, TNS -3.24 ns, result buses
     - -151.4 ps, 27 endpoints, TNS -1.14 ns, job bus to ``u_lane3``
   * - setup, func, TT and FF
     - -43.0 ps, met
     - +15.4, +111.2 ps
   * - outputs, func, SS
     - -235.7 ps, 16 texel outputs
     - -41.2 ps, ``scan_out[16]`` only
   * - hold, SS, TT and FF
     - +33.3, +17.0, +4.1 ps
     - +32.8, +18.3, +2.8 ps
   * - slew pins over 320 ps at SS
     - 171 (worst 840 ps)
     - 76 (worst 777 ps)
   * - capacitance
     - 1 pin over
     - met
   * - port registers from the mean arrival
     - met
     - 53.9 ps at ``g_bank[7].u_bank/selected_data[21]`` against 47.15 ps
   * - static IR drop, VDD and VSS
     - 0.61%, 0.56%
     - 0.78%, 0.71%
   * - routing markers, LVS
     - 0, clean
     - 0, clean
   * - power
     - 305.8 mW
     - 311.6 mW

The result path is closed: no result-stage or texel path is among the failing endpoints. What remains has three causes. The job bus from the dispatcher crosses three lanes in one cycle into the lane's 600 ps input budget, the same shape as the result bus before its stage. The slew misses are one-buffer hops of about 150 um across a lane between the merge unit and the result stages and on the job bus, which the router took at about 28 ohm/um (4.2 kOhm for 150 um) and where no repeater can sit. The scan output and port-register misses come from the top's core chains ending at the far banks. The drop rose by 0.17 points. The own drop check at 1.25 times the virus power reads 0.95% VDD and 0.86% VSS, with the hot spot at a clock buffer of the result stage of ``u_lane3`` in its channel (333.1, 61.0 um): the stage's 321 cells and its clock branch sit in a 6 um wide region where only the channel's straps feed them.

DRC ran alone as ``top-r3-drc`` on 410 of the die's 2,048 windows and failed one rule::

    fail rule/M9.L.1: 30 of 'Minimum feature length of M9 : 40nm' at (389.64, 242.16) in ntd_top,
      (395.89, 242.16) in ntd_top, (389.64, 226.16) in ntd_top and 27 more; stock blocks have none

The database shows the cause: the VSS strap under the bump at (393.33, 234.17) um runs from 387.642 to 389.642 um and the bump pin over it from 387.643 to 389.643 um. The grown die puts the bump array at x = 43.33 um, and the pins are drawn from the bump centre while the straps are snapped to the grid on their own, so each pin end leaves a 1 nm sliver. The fix is to draw each pin from its strap's edges in the bump script; it needs the top rebuilt from its floorplan and has not been run.

The own checks on ``top-r3-eco``: clock insertion 552.5 ps; lane clock pins 305.4 to 330.6 ps from the port except ``u_lane1`` at 357.4 ps; skew across levels 134.6 ps against 100 ps; the top's port registers 58.0 ps (func) and 80.0 ps (shift) from their mean against 40 ps; flat timing func SS -281.2 ps (TNS -13.7 ns) into ``u_lane3``'s fetch registers from the job bus, func TT -94.4 ps, func FF +25.4 ps, shift met at every corner, hold +32.8, +15.0 and +2.8 ps at SS, TT and FF; drop at 1.25 times the virus power 0.95% VDD and 0.86% VSS; scan shift through all chains, the four-state check and the floorplan targets pass (SLVT 13.4%, channels 9.94 to 10.08 um).
