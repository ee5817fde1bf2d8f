Register port and latency repairs
=================================

Five faults of the RTL and one of the lane's constraints were found after the layouts of record, each with an input, the result and its cause. They were repaired together so that the design is laid out once for all of them. Each repair has a bench run that fails on the RTL before it, and sign-off's ``faults`` group plants the RTL before the repair (the patches in ``tests/cases/``) and wants that run to fail.

Register port after a register-port reset
-----------------------------------------

A write whose ``cfg_req`` rose while ``cfg_rst_n`` was low, or just after one of the first three ``cfg_clk`` edges after its release, was acknowledged and not carried out. ``stale`` took ``cfg_req`` on every edge of the register-port logic reset, so a new request was taken for the repeat of an access from before the reset and ran as a read. ``stale`` is now set only on the port-reset edge, for a request that was up, and kept only where the core had carried that access out (commit ``9315365``).

Register port against a core reset
----------------------------------

An access waiting for ``cfg_ack`` when ``rst_n`` fell was acknowledged during the core reset from the ``done`` already in the synchronizer. The core reset then returned the register to its reset value, the driver lowered ``cfg_req`` and nothing repeated the access. ``rst_n`` is now synchronized into the ``cfg_clk`` domain beside ``done``, ``cfg_ack`` rises only while the core is seen running, and the request stays up until the core is seen running one edge past the acknowledge, or after a core reset until the core has carried the access out again. An acknowledge that rises on one of the first two edges after ``rst_n`` falls can still belong to the access as carried out before the reset. There a write is repeated after the reset and a read returns the value from before it, as the interface document states.

The first version held the request until the core was seen running on the edge after the acknowledge. A ``rst_n`` fall within a synchronizer's settling time before the acknowledge edge could then be taken as coming after it, and the write was not repeated, so the request now waits one edge more. This adds at most two ``cfg_clk`` cycles to the fall of ``cfg_ack`` when the driver lowers ``cfg_req`` at once.

Register port at power-up
-------------------------

With both resets asserted from power-up, ``rst_n`` released after 16 ``clk`` cycles and ``cfg_rst_n`` after 8 ``cfg_clk`` cycles, the core left its reset before the register-port logic reset had reached ``request`` and ``hold_*``, saw a request and wrote a random value. ``cfg_rst_n`` is now synchronized into the ``clk`` domain, and the core ignores the port while it is low. The four-state check now also reads every register after both resets and fails on an unknown ``cfg_rdata`` bit. In Icarus, on the RTL, it passes before the repair as well, because an unknown ``if`` condition is taken as false there.

A scratch bench, not committed, swept the offset of ``rst_n`` from 0 to 40 ``clk`` cycles after ``cfg_req`` (reset lengths 16, 40 and 120) at eight ``cfg_clk`` phases, with ideal synchronizers and with synchronizers that settle at random within a third of a period, plus 3,000 random accesses with random resets in each of eight runs and 20,000 random power-up states:

.. list-table::
   :header-rows: 1

   * - Case
     - Before ``9315365``
     - After
   * - write raised around a register-port reset, 841 offsets at 50 ps steps and 15 start points
     - 90 errors at the start points
     - every access carried out once
   * - write met by a core reset, offsets 0 to 40
     - lost at offsets 14 to 33 (25 to 33 for a 16-cycle reset)
     - never lost, repeated after the reset in the window
   * - random accesses and resets, 4 runs of 3,000
     - 25 to 43 errors a run
     - 0
   * - power-up from a random state
     - 159 of 20,000 with a random register value
     - 0 of 20,000

The bench keeps one case of each: ``test=reset_cfg`` raises a write at 15 points around a register-port reset, ``test=reset_core`` sweeps the offset of a core reset from 0 to 44 cycles for writes and reads at 16, 40 and 120 cycles, and ``test=reset_both`` starts from the random state of Verilator's seed 156, which failed before the repair. On the RTL before ``9315365`` they read::

    BENCH FAIL ... SCALE2 reads 00000300 after a write of 0903 raised just after release edge 1, expected 0903
    BENCH FAIL ... core reset of 40 cycles against a write of SCALE3 at offsets 14-33
    BENCH FAIL ... registers not at their reset values after power-up: 1 (0000593d)

A review of the repaired port, working cases through the interface document and the RTL, found one more fault. ``stale`` was cleared only by ``cfg_req`` at 0, so a driver that held a write from before the first ``cfg_clk`` edge through both resets, with ``stale`` starting at 1, had it acknowledged and carried out as a read (``SCALE0`` stayed 0x0010 after a write of 0x0055, in an Icarus case that forced the start value). ``stale`` is now also cleared whenever the core is seen in reset (commit ``0a17762``), and the same case reads 0x0055. The review also showed that the interface gave no outcome for an access met by both resets together, which it now gives, and one case that stayed open until the repair below: a write that a register-port reset met after the core had carried it out, and that a core reset then met while ``cfg_req`` stayed 1, was repeated as a read and lost.

With ``clk`` at its period and no reset, ``cfg_ack`` rose on the third ``cfg_clk`` edge after the first one that sampled ``cfg_req`` at 1 in each of 400 accesses, and fell on the third, fourth or fifth edge after the first one that sampled it at 0 when the driver waited two, one or no cycles after the acknowledge (always the third before).

Request-to-texel latency
------------------------

Requests 8, 8, 8 and 10 cycles apart (34 at each lane), with ``tex_ready`` at 1 and no fill word, gave 75 cycles on the requests at 102, 110, 118 and 126 and every fourth one after, with no bank wait. A lane's texel whose layer 3 runs in a full period leaves at least the spacing of its lane's requests plus 41 cycles after its request, and short periods (36 cycles a texel) fall behind at a spacing of 34 or 35. An exhaustive search over take-or-leave schedules on a model of the lane gave 75 and 76 cycles at 34 and 35, so no take rule could reach 74. A layer 3 between the first levels of the next texel's layer 1 was also ruled out, because its first word would clear the partial sums that layer 1 holds in the columns' one accumulator.

The first beat now reaches layer 1 in 6 cycles instead of 8 (commit ``49f499d``). The interpolator forms its three products in one stage and sums them in the next, with ``fx fy`` formed in the fetch store when the beat arrives, and layer 1 may load a half in the cycle in which the interpolator writes it, which the array then takes from the interpolator. A model of both interpolators agreed on every extreme corner value and fraction and on 300,000 random cases, and the bench's ``vectors`` run passes. The take rule keeps its meaning: a texel is taken at the end of a full period only if layer 1 can start at once. The argument in the specification (Network, latency) then bounds a texel at 74 cycles when its first beat comes 5 cycles after its request and no bank wait occurs.

A scratch harness, not committed, sent requests at listed cycles and recorded each texel's steps and the lanes' bank waits. Worst latency in cycles, over all texels and over texels with no bank wait within 80 cycles before their request or during their flight:

.. list-table::
   :header-rows: 1

   * - Requests
     - All, before
     - All, after
     - No bank wait, before
     - No bank wait, after
   * - every periodic pattern of spacings 7 to 20 with period up to 4 (41,160)
     - 79
     - 76
     - 75
     - 73
   * - 8, 8, 8, 10
     - 75
     - 73
     - 75
     - 73
   * - 8, 9, 9, 9
     - 76
     - 74
     - none without waits
     - none without waits
   * - random spacings of 4 to 14
     - 80
     - 78
     - 57
     - 55
   * - random spacings of 7 to 14
     - 77
     - 75
     - 57
     - 55
   * - short gaps after pauses
     - 79
     - 77
     - 61
     - 59
   * - bench ``test=workload`` (interval 7.000 in both)
     - 73
     - 71
     -
     -
   * - bench ``test=sparse``
     - 64
     - 62
     -
     -

The same review found that the example the specification first gave for the worst case, requests 35 cycles apart at a lane, cannot occur without bank waits: two consecutive texels meet on a bank when their first beats are 2, 4, 5, 7, 9, 11 or 13 cycles apart, so only request gaps of 8, 10, 12 and 14 or more are free of them, and no odd lane spacing below 39 is. Lane spacings of 32, 34, 39 and 32 cycles reach the bound exactly with no bank wait (74 cycles for the fifth texel of lane 0), and an enumeration of 17,576 sequences without waits, three texels deep, never exceeded 73. It also found the latency table's result path one cycle long (3 cycles as built) and its wait row short (up to 7).

The bench cannot see bank waits, so ``test=sparse`` judges the bound only on its 8, 8, 8, 10 part, which has none, and prints the other parts' worst with their waits: 73 and 77 cycles after the repair, 75 (a failure) and 79 before. The lane gains 86 flip-flops and about 590 cells. On an unplaced synthesis the product stage read +136 ps of setup slack, the sum +75 ps and the new path from the interpolator into the array +83 ps; the layout has not yet been read.

Weight SRAM check derate
------------------------

The lane's constraints derated only the weight SRAMs' cell delay, so their setup and hold checks were timed without the 10% that the integration notes give every SRAM check, and the flat check copied that. The last rebuilt lane read its worst FF hold, +1.9 ps, on exactly this check (``fill_word[106]`` to ``u_memory1/u_ram/wd_in[106]``, about -3.1 ps with the derate). Both modes and the flat check now apply ``-cell_check`` 1.10 both ways (commit ``50351d3``), so the lane's flow repairs against it. No layout has been read with it yet.

Register port after a register-port reset and a core reset
-----------------------------------------------------------

A write that a register-port reset met after the core had carried it out, but before ``cfg_ack`` rose, was repeated after the port reset as a read, because ``stale`` marked every access that the port reset met in progress. ``hold_write`` is taken only while ``request`` is 0, so when a core reset then met the repeat and returned the register to its reset value, the access was carried out again as a read, acknowledged, and the write was lost. ``stale`` is now set on the port-reset edge only for an access whose ``cfg_ack`` is 1 and confirmed, that is, with the core seen running one edge past the acknowledge. Every other access that outlasts the port reset still has its bus held by the driver and is repeated in full, so a write that the core had already carried out is written again with the same value.

A first version set the mark for any access with ``cfg_ack`` at 1 and dropped the rule that cleared it when ``done`` was not seen on the next edge. It lost a write that was acknowledged in the core reset's window, held by a slow driver, and met by a register-port reset within 1.5 ns after ``rst_n`` rose, because the port repeated it as a read before the core had carried it out again. The confirmation covers that case, and the bench keeps it.

A scratch bench of the register port and core registers alone, not committed, read these cases (``clk`` 943 ps, ``cfg_clk`` 8 ns, minimum reset lengths):

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - write raised after edge N, ``cfg_rst_n`` falling after edge N+1, ``rst_n`` at offsets 0 to 60 after the release, four phases
     - 208 of 236 writes waiting at the fall lost (offsets 7 to 58)
     - 0 lost
   * - write acknowledged in the core reset's window, ``cfg_req`` held 30 cycles, ``cfg_rst_n`` falling 0 to 6 ns after ``rst_n`` rose, 750 points
     - 0 lost (192 with the first version)
     - 0 lost
   * - write acknowledged before the port reset, ``cfg_req`` held, ``rst_n`` falling 0 to 40 cycles after the release
     - written value at 0 to 6, reset value from 8
     - the same
   * - ``rst_n`` falling 0 to 12 ns after ``cfg_ack`` rose for a write, ``cfg_req`` lowered at once
     - ``cfg_ack`` held until the write was repeated after the reset up to 8 ns, then a normal fall and the reset value
     - the same

The third and fourth rows are what the interface document now states for an acknowledged write and a joint reset. A write acknowledged in the window whose ``cfg_req`` falls at once is lost when ``cfg_rst_n`` falls before the second ``clk`` edge after ``rst_n`` rises (up to 1.5 ns in the scratch bench, kept from 2.0 ns), which lies inside the joint reset as the interface defines it, where such a write may or may not take effect.

``test=reset_both`` now ends with two sweeps. The first holds a write of 0x3100 to SCALE3 through a register-port reset falling 1.0, 4.0 or 7.0 ns after edge N or N+1 and moves a 16-cycle core reset over every ``clk`` cycle from the release to 4 cycles past the acknowledge (364 points; falls after N+2 and N+3 are acknowledged before the port reset reaches ``cfg_ack``, so they have no sweep). The second sends a write of 0x5C10 through a core reset 8 to 44 cycles after ``cfg_req`` rose, with a driver that holds ``cfg_req`` for 30 cycles after the acknowledge and a register-port reset 0 to 3 ns after ``rst_n`` rose, at three phases (666 points). ``reset_both`` grew from 16 us to 554 us of simulated time (about 4 s). On the RTL before this repair and on the first version they read::

    BENCH FAIL ... 154 points wrong, cfg_rst_n falling 1.0 ns after edge N+1 at 8-58; 4.0 ns after edge N+1 at 5-55; 7.0 ns after edge N+1 at 1-52
    BENCH FAIL ... 201 points wrong (the first version), cfg_rst_n falling 0.0 to 1.5 ns after rst_n rose, at the window offsets 17-33

Both are planted by sign-off's ``faults`` group (``tests/cases/register_port_ack_flag_before_repair.patch``, ``tests/cases/register_port_unconfirmed_mark.patch``), and the two earlier register-port patches were written anew against the repaired file. On the repaired RTL every bench run passes, and the four-state check passes.

Register port repeats after the driver has seen the acknowledge
---------------------------------------------------------------

The register-port logic reset clears ``request``, and ``hold_write``, ``hold_address`` and ``hold_data`` were loaded from the bus on every edge while ``request`` was 0. Only ``stale``, which makes a repeat a read, guarded a repeat against a bus that the driver had changed. It is set only for an acknowledge confirmed with the core seen running one edge past it, so a register-port reset that lowered ``cfg_ack`` on the first or second edge after it rose, or met an acknowledge given in the core reset's window, let the repeat run with the bus as the driver set it after seeing ``cfg_ack``. Another register took the new bus's value, a read turned into a write, and after the core reset's window the acknowledged write itself was lost.

The port now keeps the access begun for a ``cfg_req`` (``kept``, with its direction in ``held_write``) until ``cfg_req`` falls, and loads the hold registers from the bus only while no access is kept. Every repeat after a reset of either domain therefore carries out the access as it was presented, and ``stale`` still turns a confirmed one into a read.

A flag that lives through a reset cannot be told from a random start state. The start state can be exactly the port's state on the edge where a register-port reset meets an access acknowledged in the core reset's window, with ``cfg_req`` at 1 and both resets low. There the port must keep the held access, while after power-up it must take the bus, so no design meets both for a ``cfg_req`` that is 1 on every edge from power-up. The interface therefore requires ``cfg_req`` at 0 on the first ``cfg_clk`` edge after power-up, which clears ``kept`` (and ``stale``), and ``test=reset_both`` raises its power-up write just after that edge. With the write raised at time 0, as before, the repaired RTL fails ``reset_both`` at 7 of the random start seeds 1 to 9 (and at 99 of 17, 42, 99, 500, 7777 and 31337), register 0 reading 0x0010 instead of 0x0055. Seed 156, which sign-off runs, passes either way.

Two sweeps were added, each with a driver that keeps ``cfg_req`` at 1 once it has seen ``cfg_ack`` and moves the bus 0.5 ns later to a write of another register with another value. ``test=reset_cfg`` drops ``cfg_rst_n`` 1, 3, 5 or 7 ns after each ``cfg_clk`` edge from the first that samples ``cfg_req`` to three past the acknowledge, for a write and for a read, with a control point without the reset. ``test=reset_both`` does the same after a 16-cycle core reset falling about 2.3 ns after edge 2 or 3, so that ``cfg_ack`` rises in the core reset's window. Each point reads back every register. The driver always moves the bus on the edge after it sees ``cfg_ack``. A later move is not swept.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Points
     - Wrong before (``ef23599``)
     - Wrong after
   * - register-port reset alone (``reset_cfg``)
     - 64
     - 16, port reset falling after edges 2 and 3
     - 0
   * - core reset, then register-port reset (``reset_both``)
     - 128
     - 56, falling after edges 2 to 5; the written value lost in 22 of the 28 wrong writes
     - 0

``reset_cfg`` grew from 63 to 144 us of simulated time and ``reset_both`` from 554 to 716 us (3.1 s). The fault is planted by sign-off's ``faults`` group (``tests/cases/register_port_hold_before_repair.patch``) against both runs, and the three older register-port patches were written anew against the repaired file.

Register port data at a repeated acknowledge
--------------------------------------------

Since ``b9338d7`` the port carries out a repeat after a reset from ``held_write`` and the hold registers, but it still chose the data of an acknowledge by the live ``cfg_we``. A driver that keeps ``cfg_req`` at 1 once it has seen ``cfg_ack`` may turn the bus round at once, and a register-port reset that lowers ``cfg_ack`` on that edge then brings an acknowledge after the reset whose ``cfg_rdata`` follows the new bus. A read of SCALE7 (0x0800) repeated after a write had been presented carried 0, and a write repeated after a read had been presented carried the read register's value. Every register held the right value.

The data now follows the direction of the access begun for the ``cfg_req`` (``held_write``; not ``hold_write``, which a repeat as a read clears), in commit ``98810dd``. It is the only output of the port that was taken from the bus after the access had begun.

The moved-bus sweeps of ``test=reset_cfg`` and ``test=reset_both`` now present four turns after ``cfg_ack`` (read then write, write then read, write then write, read then read), and sample ``cfg_ack`` and ``cfg_rdata`` 0.5 ns after every ``cfg_clk`` edge while ``cfg_req`` is held. ``cfg_rdata`` must be 0 while ``cfg_ack`` is 0 and unchanged while it is 1, and a port reset that ran past the driver's acknowledge must bring exactly one repeated acknowledge, with the read value (under the same allowance for the core reset's window as the first acknowledge) or 0 for a write. For read then read the two registers are chosen to read differently before and after a core reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Points
     - Wrong before (``b7ed91f``, planted)
     - Wrong after (``98810dd``)
   * - ``reset_cfg``
     - 128
     - 48, read then write and write then read, port reset falling after edges 2 to 7
     - 0
   * - ``reset_both``
     - 256
     - 96, the same turns and edges
     - 0

``reset_cfg`` grew from 144 to 225 us of simulated time and ``reset_both`` from 716 to 877 us (about 6 s), and their watchdogs from 200 and 1000 us to 300 and 1150 us. Sign-off's ``faults`` group plants the port before the mend (``tests/cases/register_port_rdata_before_repair.patch``) against both runs. The patch of ``b9338d7``'s fault now fails 80 of 128 and 172 of 256 points. A scratch fault that takes the held address from the bus only while the bus shows a read is caught by read then read alone (24 of 128 and 48 of 256 points). The sweeps still move the bus only on the edge after the driver sees ``cfg_ack``, drop ``cfg_rst_n`` only up to edge 7, and start the core reset only before the acknowledge.

Sign-off on the sources
-----------------------

``signoff run --only lock,design,bench,mutants,coverage`` passed at both levels on commit ``2bcc9d4`` (its local CI run): coverage 3 of 3 items and mutants 2 of 2 items at each level, with the same two survivors as before the repairs, the lane array's stage-flag reset (top) and ``u_fetch.first_beat`` as the condition of the slot and tag load (lane). ``--only faults`` on the top read 5 of 5 items passed: each planted RTL from before a repair failed the run that it names.

After the repair of ``9f85c4a``, the top's ``--only lock,design,bench,faults`` read 16 of 16 bench items and 7 of 7 faults (run ``me-top-faults2``, with the item names of commit ``49e538e``; the first run named the two new faults' item without its seed and read 5 of 7), and ``--only coverage,mutants`` passed with 100% of lines and branches and the same survivor at the top, the lane array's stage-flag reset.

After the repair of ``b9338d7``, the top's ``--only lock,design,bench,faults`` read 16 of 16 bench items and 9 of 9 faults (run ``me33-faults``), and ``--only coverage,mutants`` passed with 100% of lines and branches and the same survivor, the lane array's stage-flag reset (run ``me33-mut``). Its 30 mutants put two in the register port, both caught.

After the repair of ``98810dd`` and the bench of ``d62bc83``, the top's ``--only lock,design,bench,faults`` read 16 of 16 bench items and 11 of 11 faults (run ``me37-faults``). The local CI run of ``d62bc83`` passed ``--only lock,design,bench,mutants,coverage`` at both levels, with 100% of lines and branches and the same two survivors, the lane array's stage-flag reset (top) and ``u_fetch.first_beat`` (lane).

Not run
-------

Gate-level simulation, equivalence and the four-state check on a flow netlist of the repaired RTL run in the rebuild's sign-off (:doc:`rebuild`), and had not run when this record was written.
