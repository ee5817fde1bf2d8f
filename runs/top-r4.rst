Top job stages, bands and clock heads
=====================================

Run ``top-r3-eco-signoff`` left five classes open at the top: setup at SS (-151.4 ps) on the job bus from the single dispatcher register to ``u_lane3``, 76 pins over the slew limit, ``scan_out[16]`` over its functional budget, one port register 53.9 ps from the mean, and 30 M9.L.1 markers at the bump pins (run ``top-r3-drc``). The own clock check added ``u_lane1``'s clock pin at 357.4 ps and the skew across levels at 134.6 ps. Each was traced to its cause on the ``top-r3-eco`` database before the next rebuild.

Causes
------

Job bus. One dispatcher register drove the job bus to all four lanes, so the beat for ``u_lane3`` crossed three lanes in the same cycle as the lane's own input logic. The register is now one copy a lane (``g_dispatch[i].u_dispatch``), each loaded only by its own lane's beats and placed in a region in the channel west of its lane. The hash unit's bus to the copies has a whole cycle.

Slew. The worst pins sat at the far end of hops between a channel and the west column. ``report_wire_length`` on the routed database showed that they did not cross the lane on M6 but went round it through the bus strip::

    [INFO GRT-0240] Net u_merge/net35973 detailed route wire length: 277.38um
        Layer M2   : 148.04um
        Layer M3   : 75.95um
        Layer M5   : 51.89um

Extraction read 8.06 kOhm and 54 fF on that net. The global router counts 94 of a band's 126 tracks after the platform's 25% layer adjustment, and the job bus (140 wires) and the three result buses (74 each) all faced bands 1 and 2 over ``u_lane0``. The dispatcher copies now stand at the height of bands 2 and 3, so that the job bus can take both.

Clock. ``clone_1_clktrunk_head1`` was found on ``u_lane1``'s tap net, ahead of the column's delay buffers, with a wire buffer out to the channel west of ``u_lane2``. Repair after the tree had cloned the column head (``RSZ-0049 Cloned 12 instances``), which loaded the lane's clock pin. The trunk's buffers are now marked dont_touch once the heads are balanced. The tree builder must stay free to buffer the trunk's nets, since marking them failed its wire repair (``RSZ-3006``). The dispatcher copies east of ``u_lane0`` get a head of their own, fed from their lane's tap through a buffer at the head of the channel.

Scan output. The top's first core chain ended on a bank register 500 um from ``scan_out[16]``. Each chain now begins at its flip-flop nearest ``scan_in`` and ends at its flip-flop nearest ``scan_out``, synchronizer stages aside.

Bump pins. The bump centres of the grown die fall 1 nm off the manufacturing grid, and each M9 pin drawn from the centre left a 1 nm sliver beside the strap. Each pin now takes the x edges of the strap drawn under it. All 72 VDD and 72 VSS pins of the new floorplan lie on their straps' edges.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-r4a``
     - result stages of ``u_lane1`` to ``u_lane3`` at bands 1, 0 and 4, stages on their own clock heads
     - placement -8.3 ps; clock tree -267.8 ps (TNS -96.4 ns), the result stages clocked 40 to 50 ps after the lanes and the merge unit's select spread between the bands
   * - ``top-r4b``
     - result stages back at band 1, half the channel each, result stages back on the bank columns
     - placement -11.8 ps; clock tree -330.9 ps on ``g_result[3]`` to ``u_merge/tex_data[62]``, with about 1,150 cells of ``u_merge`` placed in the free half of the channels
   * - ``top-r4c``
     - result stage regions across the whole channel as in ``top-r3c``, job regions in the half beside the lane above them
     - placement -37.0 ps; clock tree -453.1 ps on the placement estimate; global route -45.6 ps (TNS -1.54 ns) with no overflow

The clock-tree figures come from the repair after the tree, on the placement estimate with 1.8 times the signal wire capacitance, which reads the long buses far worse than the global route does (``top-r3c`` stood at -56.3 ps at global route). ``top-r4a`` and ``top-r4b`` were stopped at the clock tree, ``top-r4c`` was routed.

Route and ECO
-------------

Detailed routing of ``top-r4c`` took 52 minutes on 8 threads at a peak of 26.9 GB and ended with no marker. The flow's final report on the routed top, with the final lane's views, reads setup at SS -76.1 ps (TNS -2.48 ns) and hold -19.8 ps.

The ECO stage, ``top-r4-eco``, stopped in its new global route. Extraction read -76.1 ps of setup and -35.1 ps of hold, led by the weight fill to ``u_lane3``. The final lane's timing view asks 68 ps of setup at ``wfill_data`` where the lane's early view asked -81 ps, because the lane's own ECO put hold buffers on the fill inputs once the fill register lost its enables, and the lane's budget gives those inputs a minimum delay of 0. Repair inserted 39 slew buffers, 193 setup buffers and 55 hold buffers and resized 1,742 cells, and ended at -218.1 ps on the placement estimate for the changed nets. The global route of every net then ended with 32 overflows (M5 3, M6 4, M7 25) and stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top's final database of this session is therefore ``top-r4c`` as routed, without its ECO stage. A minimum input delay for the lane's fill inputs that matches the top's fill bus, so that the lane's ECO does not pad them, is the next step.

Sign-off
--------

The sign-off run ``top-r4c-signoff`` on ``top-r4c`` as routed, with the final lane's views, read::

    SIGNOFF FAIL ntd_top (not signed off): 22 passed; failed: grid, ir, drc, slack, clocks, levels, record; open: electrical
    fail pins: 54 supply pins are on no net of their kind (global_connect ties cells that were added late): clktrunk_head1/VDD, ...
    error run: the current of clktrunk_head1, clktrunk_head2, clktrunk_feedstage1 and 24 more cannot be counted, since their supply pins are on no supply net
    fail pending/rule/M9.L.1: nothing fails under the pending row ntd_top:drc:rule/M9.L.1: remove the row

The 27 trunk buffers had no supply connection in the database, because ``global_connect`` passes over dont_touch cells and the trunk was marked before the flow tied them. Their supply pins were tied on the routed database (dont_touch cleared, ``global_connect``, dont_touch set again, no wire changed), and the flow now ties them before marking the trunk. The DRC group found no marker of M9.L.1 or of any other rule beyond a stock block's, so the bump pins are clean, and the rows for the scan output and the port register of chain 17 found nothing to cover. With the rows renewed and the trunk tied, ``top-r4c-rows`` read::

    PASS  grid         7 of 7 items passed
    OPEN  slack        29 of 36 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  electrical   7 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``top-r3-eco-signoff``
     - ``top-r4c-signoff``
   * - setup WNS, func
     - -151.4 ps (job bus to ``u_lane3``)
     - -76.1 ps (fill bus to ``u_lane3``)
   * - setup TNS, func
     - -1.14 ns
     - -2.48 ns
   * - hold WNS (worst corner)
     - +2.8 ps
     - -30.3 ps (``scan_in[17]``)
   * - output ports, func
     - -41.2 ps (``scan_out[16]``)
     - +79.8 ps
   * - pins over the slew limit
     - 76
     - 24
   * - top port registers from the mean
     - 53.9 ps against 47.15 ps
     - met
   * - M9.L.1 markers
     - 30
     - 0
   * - own check, skew across levels
     - 134.6 ps
     - 120.3 ps
   * - own check, top port registers from the mean
     - 58.0 ps
     - 22.3 ps

The job bus, the scan outputs, the port registers, the bump pins and most of the slew closed at their causes. The fill bus opened in their place, through the lane's padded inputs, and the first flop of chain 17 misses hold at its port.

The whole run on the tied database, ``top-r4c-signoff-2`` (with ``--record``), read::

    SIGNOFF FAIL ntd_top (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail ntd_lane: no run of its own has judged this GDS; see 'signoff help levels'

The lane's run ``lane-fill-eco-signoff-2`` had emptied its report folder a minute before this run started. Run alone after it, the group reads ``OPEN  levels  ... build/signoff/ntd_lane/report.json says OPEN`` (``top-r4c-levels``). Its drop analysis reads 0.76% on VDD and 0.73% on VSS at the virus power, against 1.6%, and its DRC found no marker.
