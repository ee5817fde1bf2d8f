Lane drop at the power virus
============================

The lane's grid has cell rails of 0.018 um on M1 and M2 every 0.54 um and M5 straps of 0.12 um in VDD and VSS pairs 0.072 um apart, every 5.4 um of each net across the whole lane. A second set of M5 pairs, 2.7 um from the first, runs west of the weight SRAMs' pin edge (x = 110.346 um), so each net has an M5 strap every 2.7 um over the multiply array and the threshold unit and every 5.4 um over the SRAM stack and the cells north of it. M6 straps of 0.288 um in pairs 0.096 um apart fill each free stretch between the six reserved bands, the outer pair 0.2 um inside the stretch's ends. The inner stretches get four straps a net about 5.0 um apart, and the outer two get three about 2.9 um apart. The M6 straps are the lane's supply pins. Vias join M1 to M2, M2 to M5 and M5 to M6, and the SRAMs' M4 supply pins are reached by the M5 straps that cross them. The final database holds 47 M5 and 26 M6 straps a net.

``flow/ntd_lane/pdn.tcl`` has had one commit (``62a2a10``), which already drew the extra M5 straps and read the six narrow bands, so the grid as first drawn is the grid of the final lane. No hot-spot fix was made at the lane, because the first grid met the lane's share of 0.8% at the virus power. The first sign-off, ``lane-signoff`` on ``lane-base``, read 2.15 mV (0.31%) with it. The bands that the script reads were re-centred once with the outline of 144.72 um (commit ``a254f4c``), which moved the M6 straps with them but changed no rule of the grid. Sign-off of the final lane, ``lane-fill-pads-signoff-2``, reads 0.31% on VDD and 0.42% on VSS at the virus power.

Drop at 1.25 times the virus power
----------------------------------

The project's own drop check ran on the final lane of ``lane-fill-pads-eco-3`` (``build/ntd_lane/eco/6_final.odb``) with its extracted parasitics and the virus activity, all drivers annotated, and wrote its outputs in ``build/checks/power/lane/``. The lane drew 51.10 mW at the workload, and 63.87 mW were analysed at 0.7 V. The limit is 1.0%, the lane's share scaled by 1.25. From its log::

    ir: drop VDD 2.470 mV 0.353 % at u_memory1/u_ram (126.9710, 71.2560) pass
    ir: cells VDD 2.379 mV 0.340 %
    ir: drop VSS 3.337 mV 0.477 % at clkbuf_5_30_0_clk (105.0840, 124.2000) pass
    IR PASS lane

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - Worst node (um)
     - What lies there
   * - VDD
     - 2.470 mV, 0.353%
     - 7.0 mV, 1.0%
     - 126.971, 71.256
     - the supply terminal of ``u_memory1/u_ram``, at the macro's centre
   * - VDD, cells alone
     - 2.379 mV, 0.340%
     - 7.0 mV, 1.0%
     - 128.034, 109.890
     - ``clkbuf_leaf_221_clk`` (``BUFx12f_ASAP7_75t_SL``) and ``clkload283``, and within 5 um 421 cells of ``u_array`` (378 of column 28, 35 of column 20) and no other unit's
   * - VSS
     - 3.337 mV, 0.477%
     - 7.0 mV, 1.0%
     - 105.084, 124.200
     - ``clkbuf_5_30_0_clk`` and ``clkbuf_5_31_0_clk`` (``BUFx8_ASAP7_75t_SL``) on one rail, and within 5 um 215 cells of ``u_array`` (140 of column 29, 18 ``weight_word`` registers) and 101 of ``u_threshold``

Where the hot spot sits
-----------------------

The VDD hot spot of the cells lies north of the SRAM stack, 15.2 um from ``u_memory1`` and 17.7 um east of its pin edge, among multiply columns 28 and 20, where the M5 straps are 5.4 um apart and the node also sits in the M6 band between the VDD straps at 104.2 and 113.3 um. It is broad, and the cells 3 to 5 um away still average 1.05 mV. The cells north of the stack and east of the pin edge average 0.73 mV on either rail, against 0.37 to 0.38 mV west of the pin edge. The VSS worst node is a point at two stacked clock buffers 29.9 um north of the stack, and the cells 1 to 2 um from it average 0.47 mV. The next VSS node, 3.311 mV, is the same pair arrangement at the SRAMs' own clock buffers (107.568, 48.060 um), 2.8 um west of the stack at the joint of the two macros.

The hot spot is at neither place of dense current. The multiply columns draw nearly the same current density everywhere, and their densest 10.8 um square, centred at (24.3, 17.6) um, draws 0.40 mW of the analysed power (3.4 W/mm2) and averages 0.45 mV on VDD, 139 um from the VDD cell node and 134 um from the VSS node. The weight read passes the 10 um strip west of the SRAM pins, whose cells average 0.43 mV on VDD and 0.45 mV on VSS. Averaged over the array's 39,901 cells, the drop is 0.47 mV on both rails, and the lane's cells average 0.40 mV. Inside the SRAM outlines the check has one node a macro and rail, the macro's terminal, at 2.37 and 2.47 mV on VDD and 2.41 and 2.50 mV on VSS. The maps are ``doc/images/ntd_lane_ir_VDD.png`` and ``doc/images/ntd_lane_ir_VSS.png``.

Not run and estimated
---------------------

No drop analysis, probe or grid variant was run for this record. The figures are those of the check's files and of the two sign-off records, and the cells at each node were read from the final database. Each SRAM draws its model's Liberty power (2.98 mW at the workload) with the estimate of 3 mW a macro added. The SRAM timing view is typical only (25 C, 0.7 V), as are the cell libraries that the check reads. The check joins a macro's current to the centre of its supply pins, which overstates the drop at the macro's own node. Dynamic drop and the current density in the vias were not looked at.
