Lane without its fill-input hold buffers
========================================

The flat timing check on ``top-r4c-eco`` read the fill bus into ``u_lane3`` at -41.7 ps at SS, where sign-off through the lane's timing view read it as met. The lane's flow repaired hold after its clock tree with a minimum input delay of 0 and put 818 hold buffers on ``wfill_*``, which the 40 ps minimum delay of the lane's budgets made needless; the flat path runs through them and the view's arc does not describe them exactly.

Run
---

``lane-fill-pads-eco-3`` is the lane's ECO stage on the routed lane of ``lane-fill`` with ``ECO_INPUT_HOLD_PORTS='wfill_*'``, on 8 threads and with no other detailed route or sign-off run of the top beside it (its two earlier attempts were ended for memory, :doc:`top-r4c-eco`). It removed the 818 buffers (``flow/common/eco_inputs.tcl``), moved one clock pin at 66.8 ps at SS to a nearer leaf, inserted 29 slew buffers in 17 nets, 71 setup buffers and 104 hold buffers, and stood at +8.3 ps of setup and +15.0 ps of hold on the placement estimate. Detailed routing took 32 minutes 17 seconds at a peak of 25.5 GB and ended with no marker. The flow's final report read setup at SS -1.71 ps (TNS -2.61 ps), against -5.93 ps (TNS -43.6 ps) for ``lane-input-eco``. The run used ``flow/common/eco.tcl`` of commit ``e5c6457``; the later revision holds the clock network during the repair, and none of the lane's 366 clock drivers changed master in this run, so that step does not change the lane's result.

The first sign-off run, ``lane-fill-pads-signoff``, failed on hold in ``shift`` alone::

    FAIL  slack        33 of 36 items passed, 795 s
            fail hold/shift/FF: -0.020811 ns (at least 0), wfill_data[13] to fill_word[13]$_DFF_P_/D; 262 of 16206 endpoints miss, by 3.44 ns in all
    SIGNOFF FAIL ntd_lane (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift constraints gave every input a minimum delay of 0, while in ``func`` the job, bank and fill inputs have 40 ps. The same registers of the top drive those inputs over the same wires in either mode, and the top's own sign-off times them in both against the lane's view, so the 40 ps now holds in ``shift`` too (``constraints/ntd_lane_shift.sdc``, with the minimum and the port list given once in ``constraints/ntd_lane_boundary.sdc``, and the port entries of ``signoff/ntd_lane.toml`` for ``shift`` split to match). The second run on the same database, with ``--record``, read::

    PASS  slack        36 of 36 items passed, 888 s
    SIGNOFF PASS ntd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-input-eco-signoff-2``
     - ``lane-fill-pads-signoff-2``
   * - setup WNS, func, SS / TT / FF (ps)
     - +1.8 / +54.4 / +79.6
     - +9.3 / +55.5 / +79.6
   * - hold WNS, SS / TT / FF (ps)
     - +37.7 / +23.3 / +12.0
     - +36.9 / +23.7 / +11.3
   * - setup WNS, shift, SS (ps)
     - +5,368
     - +5,352
   * - clock slew at TT (ps)
     - 26.15
     - 25.98
   * - static drop, VDD / VSS
     - 0.34% / 0.42%
     - 0.31% / 0.42%
   * - cell area (um2)
     - 9,171.6
     - 9,110.0

The setup figures at SS are the worst of the register paths and the output ports (+9.9 ps on register paths, +9.3 ps at ``bank_req[7]``). The database is now the lane's final one (``build/ntd_lane/eco``), and the lane's ECO stage takes the fill inputs' buffers off by default.
