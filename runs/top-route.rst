Top clock tree and routing
==========================

Run ``top-base`` took ``ntd_top`` from synthesis through global routing into detailed routing on 8 threads, against the timing views, LEF and GDS of run ``lane-base``. The lane's slow view gives 166 ps from its clock pin to its registers. Two trial runs on earlier lane views came first. Their figures are not comparable, because the placed lane's view gave an insertion of 862 ps from an unbuffered clock net.

Clock tree
----------

The tree builder took the four lane clock pins as macro sinks with the views' insertion delay, and the eight bank SRAM pins each got a buffer of its own. After the tree's repair the lane pins stood at 352 to 432 ps at SS (placement parasitics, clock wires on M5), so that the lanes' registers are clocked at about 520 to 600 ps. The root is about 300 um from the west clock port and reaches it through three repeaters, and the top's registers lie on an H-tree over the whole die behind a chain of delay buffers that matches them to the lanes. The repair inserted 2,748 hold buffers and left::

    worst slack max -131.09
    worst slack min 8.07
    tns max -516.33

The three worst endpoints were ``u_laneN/scan_en``, which the flow's SDC times in the core cycle only so that the enable tree gets built; sign-off holds ``scan_en`` at 0 in ``func`` and gives it 10 ns in ``shift``. The first functional endpoint was a bank's write data at -40 ps.

Global routing
--------------

Global routing ended without overflow (9.6% of the resources in use) and antenna repair found nothing. Repair after global routing was then stopped: ``repair_design`` had taken more than three minutes for each thousand nets and had 22,000 to go. Run without it, the stage reads::

    globalroute__timing__setup__ws -943.841
    globalroute__timing__hold__ws -87.1348

The setup miss is the shared job bus to ``u_lane3``, which leaves the west column unbuffered once its route follows the free M6 bands (``u_lane3/job_data[103]`` has 1,275 ps of slew and 423 ps of wire). The hold miss is at the merge, whose leaf clock buffer is fed over a long wire with 489 ps of slew. Both are faults of the top's own structure that the plan already names: repeaters in the channels for the buses over the lanes, and a clock trunk along the routing strip with a tap at each lane and bank channel. Neither is built yet, and the setting that skips repair after global routing is a stopgap until they are.

Detailed routing
----------------

Detailed routing took 50 minutes and ended with no marker (9,258 after its first pass, 4,561 halfway through its second, 0 after its last). After extraction the flow's final report reads::

    finish__timing__setup__ws -904.27
    finish__timing__setup__tns -155696
    finish__timing__hold__ws -135.598
    finish__clock__skew__setup 478.243
    finish__timing__drv__setup_violation_count 683
    finish__timing__drv__hold_violation_count 186

The misses are those of the global route, on the same two causes. The report also estimated its own static drop at 5.45% on its default activity, which is a flow estimate and not the sign-off figure. GDS was written. The top's first complete sign-off run on this layout is recorded in :doc:`top-signoff`, and the fixes that followed in :doc:`top-trunk`.
