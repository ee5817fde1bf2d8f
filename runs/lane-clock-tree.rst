Lane clock tree
===============

Four clock trees were built on the placed lane, each by the flow's clock tree stage with SLVT buffers (BUFx12f, BUFx8, BUFx4), clock wires estimated on M5, the SRAM clock pins taken off before the tree and hung on it afterwards, and setup and hold repaired after the SDC is read again against the built tree. Runs ``lane-cts-1`` to ``lane-cts-3`` kept the clock gates that synthesis infers for every group of eight or more registers with a common enable (123 gates in the lane, 4,781 of its 5,223 flops behind them). Run ``lane-cts-4`` had no clock gates. Arrivals below are at SS with placement parasitics, read from each run's ``4_cts.odb``.

Gated trees
-----------

The tree builder builds a tree below each gate first and then treats the gates as sinks with an insertion delay of their own, on a separate branch that it balances against the free flops with chains of delay buffers. In ``lane-cts-1`` the free flops got nine delay buffers in a row and ended later than the gated ones::

    flop n=5223 min=-INF p10=288.27 med=299.73 p90=322.75 max=335.65
    icg n=123 p10=202.75 med=229.54 p90=247.07 max=262.65
    sram n=2 min=395.65

The first repair after the tree then read::

    [INFO RSZ-0094] Found 4184 endpoints with setup violations.
           0* | ... | -163.292 |   -11958.9 |  -114769.7 |   4184 | u_fetch/_6166_/ENA

Most of those endpoints were scan flip-flop SE pins. The flow's SDC gave ``scan_en`` the job port's 600 ps of input delay, which only matters in the 10 ns shift mode, so both flow SDCs now let it arrive at the clock edge. That left 844 endpoints in ``lane-cts-2``. Its worst were the fetch store's clock gates, whose enables come from ``job_valid`` with 600 ps of the cycle already spent outside the lane. A gate is clocked about 80 ps ahead of its flops and needs about 80 ps of setup, so repair stopped at -70.6 ps (TNS -1.73 ns) with 7,528 hold buffers. ``lane-cts-3`` kept the fetch store's enables as multiplexers and reached -21.6 ps and -2.35 ns after the tree, still with the free flops 80 to 170 ps after the gated ones::

    flop n=5223 min=272.73 p10=282.57 med=294.13 p90=320.31 max=338.56
    icg n=94 min=140.79 p10=200.60 med=232.59 p90=249.49 max=266.37

Insertion was about 300 ps against the lane's 230 ps, and the spread of 66 ps among the flops stood close to the 80 ps limit.

SRAM clock pins
---------------

The SRAMs sit behind no gate and the lane's free flops are few, so the nearest free leaf buffer was 52 to 56 um from the SRAM pins. Hung on that leaf, the SRAMs were clocked at 391 ps, about 90 ps after the flops. Each SRAM now gets a buffer of its own beside its pin, fed from the clock input of the nearest clock gate within 30 um when there is one, else from the net above the nearest free leaf buffer. Without clock gates the SRAMs are clocked at 223 ps, the flops' median.

Without clock gates
-------------------

In ``lane-cts-4`` every enable is a multiplexer and the tree has one level of sinks::

    flop n=5223 min=207.51 p10=213.53 med=221.52 p90=230.83 max=245.88
    sram n=2 min=222.84 max=222.93
    [INFO RSZ-0094] Found 822 endpoints with setup violations.
           0* | ... |  -29.176 |    -7310.2 |    -7877.1 |    822 | u_threshold/...

Repair left -0.50 ps and -0.73 ps of TNS, with 1,133 hold buffers, and the design continued from this tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock gates
     - Flop arrival, median and spread (ps)
     - SRAM arrival (ps)
     - Setup WNS, TNS after the tree (ps)
     - Hold buffers
     - Cells at synthesis
   * - ``lane-cts-1``
     - all groups of 8
     - 300, 47
     - 396
     - -163 before repair
     - not run
     - 57,152
   * - ``lane-cts-2``
     - all groups of 8
     - 305, 83
     - 380
     - -70.6, -1,725
     - 7,528
     - 57,152
   * - ``lane-cts-3``
     - all but the fetch store
     - 294, 66
     - 210
     - -21.6, -2,352
     - 2,664
     - 59,662
   * - ``lane-cts-4``
     - none
     - 222, 38
     - 223
     - -0.50, -0.73
     - 1,133
     - 72,434

The cost is 15,000 multiplexers, 1,300 um2 more cell area and the clock power of every flop in every cycle. The placed utilization by the specification's definition rose from 47% to 55%. The spread in the table is the maximum less the tenth percentile. ``lane-cts-1`` had its SRAMs on a gated leaf and was stopped during repair; ``lane-cts-2`` and ``lane-cts-3`` were stopped in global and detailed routing once ``lane-cts-4`` had been read.
