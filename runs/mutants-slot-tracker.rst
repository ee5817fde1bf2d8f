Mutation run and the slot tracker
=================================

The first mutation run at ``ntd_top`` stopped before drawing a mutant::

    error run: with no mutant on, run test=random,seed=1 of ntd_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL cycle 7619 (7184.340 ns): fill word to 801 held off for 3000 cycles

The reset runs failed the same way, with ``STATUS`` reading ``0xF0`` after a core reset. Replacing one module at a time by its Yosys reading (``read_slang``, ``proc``) and running the bench isolated the slot tracker, and a comparison of the two readings of that module on random inputs failed in 11 cycles. The tracker wrote its in-order FIFO of weight slots through a variable part-select on the left side, and the Yosys reading lost every entry above the first, so the slot of a departing texel was wrong, the counts never drained and weight words were held off for ever. The same pattern set the closed flags.

The FIFO entries and the closed flags now have one register each, written by decode. The random comparison then showed no difference in 2,000 cycles, every bench run passed on both readings, and the mutation runs passed at both levels::

    PASS  mutants      2 of 2 items passed, 711 s      (ntd_top)
    PASS  mutants      2 of 2 items passed, 599 s      (ntd_lane)

Four mutants survived. They are listed in the README, and the directed runs that answer them are recorded there.
