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
