Top ECO with the bands open to the global router
================================================

Run ``top-r4c-eco-signoff-2`` left the top open on setup at SS (-28.3 ps on the hop of ``u_lane3``'s result bus to ``u_merge``), 36 pins over the slew limit on result-bus hops, one bank scan path at about -30 ps of hold, 5 clock pins at up to 62.2 ps at TT, and, in the own checks, the skew across levels at 121.2 ps and the fill bus to ``u_lane3`` at -41.7 ps in flat timing. Each was traced on the routed databases before this run.

Causes
------

Result hops. The 36 pins over the limit sit on hops of 150 um between repeaters in the west column and in the channel east of ``u_lane0``, routed on M2 or M4 for their whole length: the detailed router followed global routes that left the lane row through the strip of 1.4 um between the die's south edge and the lanes, or through the bus strip north of them. At ``x = 100 um`` over ``u_lane0`` the six M6 bands held 105 horizontal wires of the routed ``top-r4c-eco`` while the strips north and south of the lanes held 1,028, and a global route of ``top-r4c`` alone put 95 guides in the bands and 1,129 in the strips. The global router's own gcell grid (0.57 um) showed why: in a gcell of a band it counted 6 to 7 of the 9 M6 tracks as used with about one wire in it, and above the lanes' M6 obstructions it counted every M7 track as used, although the lane's abstract obstructs nothing above M6 and the detailed router has every track of a band. With the platform's quarter of every layer held in reserve, a band thus offered about 3 tracks a gcell, and no net could cross a lane vertically. Taking the top's M7 straps off ``u_lane0`` changed neither count, so the straps are not the cause. A global route of ``top-r4c`` with no reserve on M6 and M7 took 100 of the 123 hops that leave the west column into the bands and none through the south strip (24 before); M6 and M7 carry a tenth of the lower layers' demand at the top. The top now has its own ``flow/ntd_top/fastroute.tcl``, which keeps the reserve on M2 to M5 only, and the ECO's new global route reads it.

Clock repair. The earliest registers of ``top-r4c-eco``, ``g_result[2]``'s result stage at 457.7 ps, hang on a clone of the trunk's ``clktrunk_head1``. The clone is in the clock-tree database of ``top-r4c`` and not in its placed one, so the repair after the flow's tree made it although the trunk's buffers were dont_touch, and the clock window passed over its net because the net's name is not that of a leaf net. That was read as a clone made by the ECO's setup repair when this run was prepared. The ECO now holds every clock net and every buffer from a register, SRAM or lane clock pin back to the port dont_touch for its repair (419 nets and 417 buffers) and releases them after it, which keeps the repair off the arrivals that the clock pins and the window have just set; it does not remove the flow's clone.

Bank scan path. The capture clock of ``g_bank[6].u_bank/selected_lane[3]`` passes three of the window's delay buffers behind ``clknet_1_1_0_clktrunk_head2_clk``, a net that the ECO changed and so timed on the placement estimate: 37.4 fF of wire against 49.8 fF extracted. Over all 416 clock nets of the top the estimate and the extraction agree within 10% (median ratio 0.98), so the clock estimate is left alone; instead the ECO repairs hold once more on the parasitics of its new global route, for the clock and data nets alike, and routes the hold buffers that this adds incrementally before detailed routing.

Far clock pins. The five pins left on the far leaf of ``g_bank[7]`` read 59 to 62 ps at SS before their new routes and rose to 62.2 ps at TT after them. The ECO's limit for moving a clock pin to a nearer leaf is now 58 ps at SS, as on the lane.

Fill bus in flat timing. The lane's view and the flat path through the lane's 818 hold buffers on ``wfill_*`` differed, and the lane now takes those buffers off before its ECO's repair (run ``lane-fill-pads-eco-3``, :doc:`lane-fill-pads`).

First run
---------

``top-band-eco-1`` is the top's ECO stage on the routed ``top-r4c`` with the views of ``lane-fill-pads-eco-3``, on 8 threads, with these changes and the M6 and M7 reserve taken off. It moved 24 clock pins (58.3 to 69.0 ps at SS) to two nearer leaves of ``head3``, placed 123 delay buffers on 61 nets in four rounds, held 419 clock nets and 417 clock buffers, then inserted 38 slew buffers, 66 setup buffers and 75 hold buffers on the placement estimate (-80.4 ps of setup, +15.0 ps of hold). The new global route took 4 minutes with no overflow, read -38.0 ps of setup and -5.0 ps of hold on its own parasitics, and the hold repair on them added 170 buffers (196 endpoints) for +15.0 ps. Detailed routing took 49 minutes 22 seconds at a peak of 28.5 GB, alone, and ended with no marker. The flow's final report read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r4c-eco``
     - ``top-band-eco-1``
   * - setup WNS, SS (ps)
     - -28.3, ``g_result[3]`` stage to ``u_merge/tex_data[8]``
     - -67.5, ``g_result[3]`` stage to ``u_merge/tex_data[25]``
   * - setup TNS, SS (ps)
     - -179.8
     - -269.2
   * - hold WNS, FF (ps)
     - -31.9 (TT), a bank scan path
     - -1.6, ``scan_in[17]`` to ``u_request_intake/request[26]``
   * - pins over the slew limit
     - 36 at sign-off, worst 692 ps
     - 2, worst 366.8 ps at ``u_merge/place23328/A``

The result hops now mostly cross the lanes in the bands, and the bank scan path meets hold. The setup path got worse for a reason outside the hops: the launch clock of ``u_lane3``'s result stage arrived at 594.2 ps against 555.6 ps, and 30.3 ps of that was already at ``clktrunk_head2``. Every trunk hop of about 80 um on M6 in the bus strip was 3 to 7 ps slower (``spine_3`` 14.5 to 20.1 ps, ``east_2`` 10.0 to 17.1 ps) on the same layers and lengths as before, so the change is coupling to the signal wires that the router now packed onto the free M6 tracks of the strip beside the trunk. The capture clock at ``u_merge`` came 23.7 ps later, through the clock window, and the data path 25 ps slower.

Second run
----------

``top-band-eco-2`` repeats the first run with the clock trunk's 27 nets at double spacing on M4 to M7 (``flow/ntd_top/fastroute.tcl``, which the top's flow now also sources before its global route). A reserve of M6 and M7 kept only outside the lanes, with region adjustments, was tried first on a global route of ``top-r4c`` and left the router's resource count at 238 million against 17 million and the bands unused, so it was dropped. The ECO made the same clock and repair changes as the first run, read -25.6 ps of setup on its new global route, where the first read -38.0 ps, and added 173 hold buffers there. Detailed routing took 59 minutes 6 seconds at a peak of 28.5 GB, with the local CI run beside it for part of the time, and ended with no marker. With the double spacing the trunk reached ``clktrunk_head2`` at 288.7 ps, against 331.1 ps in ``top-r4c-eco`` and 361.4 ps in the first run.

The sign-off run ``top-band-eco-2-signoff``, with ``--record``, read::

    OPEN  electrical   7 of 13 items passed, 450 s
            fail slew/func/SS: 2 pins over; worst g_bank[1].u_bank/place30835/A 0.4092 ns (at most 0.32), u_merge/place23292/A 0.3326 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 451 s
            fail hold/func/FF: -0.003381 ns (at least 0), scan_in[17] to u_request_intake/request[26]$_DFFE_PP_/SI; 1 of 10490 endpoints miss, by 0.003381 ns in all
            fail setup/func/SS: -0.029636 ns (at least 0), g_result[3].u_stage/held_data[24]$_DFFE_PP_/QN to u_merge/tex_data[24]$_DFFE_PP_/D; 7 of 10494 endpoints miss, by 0.1267 ns in all
    PASS  clocks       16 of 16 items passed, 619 s
    PASS  ir           2 of 2 items passed, 987 s
    PASS  drc          3 of 3 items passed, 2735 s
    SIGNOFF FAIL ntd_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows had been written from the flow's final report, which read hold at FF as +1.2 ps, so the hold miss at ``scan_in[17]`` had no row. With that row added, ``signoff run --only slack`` on the same database (``top-band-eco-2-slack``) read::

    OPEN  slack        33 of 36 items passed, 116 s
    SIGNOFF PARTIAL ntd_top (not signed off): 0 passed; open: slack; not run: ...

The full run was then repeated on the same database with the rows as they now stand and ``--record`` (``top-band-eco-2-signoff-2``), and read the same figures in every group and::

    SIGNOFF OPEN ntd_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed, among them bench, coverage, mutants, equiv, gatesim, grid, lvs, routing, drc and levels, so the top stands open on slack and electrical alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-r4c-eco-signoff-2``
     - ``top-band-eco-2-signoff``
   * - setup WNS, func, SS / TT / FF (ps)
     - -28.3 / +108.2 / +163.5
     - -29.6 / +121.6 / +175.3
   * - setup TNS, func, SS (ns)
     - -0.18, 13 endpoints
     - -0.13, 7 endpoints
   * - hold WNS, SS / TT / FF (ps)
     - -30.4 / -31.5 / -29.6
     - +20.1 / +9.5 / -3.4
   * - pins over the slew limit, SS
     - 36, worst 692 ps
     - 2, worst 409 ps
   * - clock slew at TT (ps)
     - 62.2 on 5 pins
     - 57.2
   * - static drop, VDD / VSS
     - 0.89% / 0.86%
     - 0.90% / 0.88%
   * - cell area (um2)
     - 5,248
     - 5,244

Left open
---------

The setup path runs from ``u_lane3``'s result stage, clocked at about 531 ps at SS behind two long-wire buffers of its ``head2`` leaf, to the merge unit's registers in the west column at about 421 ps, through the merge unit's select cells, which the placer spread along the bus strip, and through repeaters in the strip; it is 110 ps of skew against the path and about 826 ps of data. Its fix lies in the clock tree of the result stages and the placement of the merge unit's select, which the ECO does not change. The two slew pins are repeater hops that the new global route still sent through the strip on M4. The hold miss at ``scan_in[17]`` is 3.4 ps on one endpoint. The clone of ``clktrunk_head1`` that the flow's repair made stays; the clock window would have to take in nets that are not leaf nets to move ``g_result[2]``'s stage.
