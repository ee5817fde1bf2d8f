Workload latency
================

The first complete RTL passed every bench run except ``test=workload``::

    FIGURE texel_interval_cycles 7.000
    FIGURE texel_latency_cycles 80
    BENCH FAIL cycle 10912 (10290.488 ns): texel latency 80 cycles, target at most 74

The pipeline itself took 66 to 70 cycles from admission. Texels left in groups 4, 4, 5 and 15 cycles apart, because the burst of demands after reset had admitted texels 4 cycles apart. Each lane keeps its 28-cycle period once started, so the four periods stayed locked at those uneven offsets, and one lane's requests waited about 14 cycles in the request register.

The fix spaces admissions at least 7 cycles apart in the request intake, which costs nothing at the sustained rate of one texel every 7 cycles and keeps the lane periods evenly staggered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``texel_interval_cycles``
     - 7.000
     - 7.000
   * - ``texel_latency_cycles`` (limit 74)
     - 80
     - 72

Latency at lower request rates
------------------------------

The workload run keeps a request waiting whenever a lane asks for its next job, so it never shows a request that reaches a lane at an unlucky point of its 28-cycle period. The third design review (case V1) worked such a case by hand, and bench run ``test=sparse`` was added to check it: the review's requests at cycles 0, 7, 14, 21 and 37, a fifth request swept from 8 to 40 cycles after four requests at full rate, and 150 requests at random gaps of 7 to 60 cycles. On the RTL of commit ``561d641`` it failed::

    sparse worst texel: 90 cycles, request 14 cycles after the previous one
    FIGURE texel_latency_sparse_cycles 90
    BENCH FAIL cycle 12230 (11533.362 ns): sparse texel latency 90 cycles, target at most 74

A texel that reached its lane after the period's cycle 0 waited for the next period, so sweep offsets 14 to 29 read 75 to 90 cycles. Offsets 8 to 13 failed differently: the lane took the fifth texel at the end of the period before its features were full, and the stall in its layer 1 held up layer 3 of the first texel, which read 75 cycles at offset 13.

The sequencer now ends a period early when no texel is taken at its end. It idles four cycles after layer 2 of the texel ahead, runs that texel's layer 3 and ends, so a later texel starts a new period at once. At the end of a full period a texel is taken only if its level 0 is full or its first beat came at least six cycles earlier, which bounds the stall in layer 1 to two cycles. Taking the texel only when level 0 was full lengthened the workload's periods (interval 8.350 cycles, latency 82), so the two-cycle allowance stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``561d641``
     - Short period only
     - Short period and take rule (commit ``038f927``)
   * - ``texel_latency_sparse_cycles`` (limit 74)
     - 90
     - 75
     - 64
   * - ``texel_latency_cycles``, workload (limit 74)
     - 73
     - 73
     - 73
   * - ``texel_interval_cycles``, workload (limit 7.0)
     - 7.000
     - 7.000
     - 7.000

The short period also brings layer 3 forward for the texel ahead, so at low rates most texels take 57 or 58 cycles. The result stage added in commit ``c499f28`` keeps these figures.
