Mutation run and the slot tracker
=================================

The first mutation run at ``ntd_top`` stopped before drawing a mutant::

    error run: with no mutant on, run test=random,seed=1 of ntd_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL cycle 7619 (7184.340 ns): fill word to 801 held off for 3000 cycles

The reset runs failed the same way, with ``STATUS`` reading ``0xF0`` after a core reset. Replacing one module at a time by its Yosys reading (``read_slang``, ``proc``) and running the bench isolated the slot tracker, and a comparison of the two readings of that module on random inputs failed in 11 cycles. The tracker wrote its in-order FIFO of weight slots through a variable part-select on the left side, and the Yosys reading lost every entry above the first, so the slot of a departing texel was wrong, the counts never drained and weight words were held off for ever. The same pattern set the closed flags.

The FIFO entries and the closed flags now have one register each, written by decode. The random comparison then showed no difference in 2,000 cycles, every bench run passed on both readings, and the mutation runs passed at both levels::

    PASS  mutants      2 of 2 items passed, 711 s      (ntd_top)
    PASS  mutants      2 of 2 items passed, 599 s      (ntd_lane)

Four mutants survived that run: the hidden-layer clamp at -128 of one threshold lane, the high bits of a large shifted sum, an enable of the result queue, and the lane array's reset of its stage flags. The bench runs ``test=extremes`` (every neuron through both clamps and sums of 2^17 and more, every stall pattern at the result queues, core resets at 40 offsets in mid-layer) and ``test=protocol`` were added, and the next draw left one survivor::

    note: survivor 9 (all): rtl/ntd_lane_array.v:37: u_lane0.u_array.rst_n stuck at 1 in
    'if (!rst_n) begin', in the logic of u_lane3.u_array.accumulate_valid

Those flags copy the sequencer's load flag, which has its own reset, so they are clear two cycles into any reset. Only a core reset shorter than the specification's minimum of 16 cycles would show the mutant, and it stays listed as a survivor.
