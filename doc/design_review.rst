Design review
=============

The plan was reviewed twice before design work, against the requirements, by reading and by hand calculation. Nothing was run for either review. Cases T1 and T2 were found in the flow, T1 at the first synthesis and T2 at the first clock tree. A third review, of the grown lane and die, the removal of clock gates, the clock trunk, the top power grid and the result stage of the result path, had only the requirements and the specification, and gave cases V1 to V3. Its failing case for V1 was then run as a bench run, which confirmed it. A fourth review, with the same two documents, covered the dispatcher's copy for each lane, the lane's fill register without enables, the plan of the reserved M6 bands, the clock heads of the channel stages and the scan chains' new ends, and gave cases W1 to W5. Cases W6 and W7 were found in the flow. Cases X1 to X5 were found after the layouts, in the register port and the lane schedule, and the repairs to them were reviewed a fifth time with the requirements, the specification and the interface document, which gave cases X6 and X7. Cases X8 and X9 were found later in the register port. The table keeps each fault that held, with its failing case, its severity, the fix now in the specification and the test or run that covers it. Severity is high where a target or a sign-off check would fail, and medium otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two lane contexts that each hold a texel from fetch to result cannot keep the array busy. With a 12-cycle fetch and four-cycle layer turnarounds a lane needs 32 cycles a texel, the block one texel per 8 cycles, and latency at full rate exceeds 74 cycles.
     - high
     - Fetch is decoupled from the network. The lane frees its fetch store once the features are interpolated, and the network keeps two contexts in a fixed 28-cycle period (layer 1 of texel n, layer 3 of texel n - 1, layer 2 of texel n) with at least four cycles at every turnaround. Layer 1 starts on the first levels. Admission is paced by the lanes' demand.
     - the lane schedule in the specification; ``FIGURE texel_interval_cycles`` and ``FIGURE texel_latency_cycles`` of the bench run ``test=workload``
   * - R2
     - A hashed bank field spreads the 32 corners of a texel unevenly. A bank that holds 10 corners (3.5% of texels) needs 22 cycles of fetch, so even an idle block misses 74 cycles, and the extra pickers cost about 10,000 cells a lane.
     - high
     - The bank is the level's lowest bit and the corner's cell parity, so every texel reads exactly four entries from each bank. Only the word and entry are hashed.
     - the bank count of the reference model for every texel of every run; the latency figure; the lane's cell count at first synthesis
   * - R3
     - Biases and thresholds in the same single-port memory as their slot's weights need a read cycle that the array never leaves free, which stretches the period to 31 or 32 cycles.
     - high
     - Each slot's bias and threshold words are held in the other weight memory and read while the layer runs.
     - the weight image in the interface document; ``texel_interval_cycles``
   * - R4
     - The 256-bit weight word and the 16, 16 and 8 neurons divide evenly only at 32 columns. At 40 columns a slot still feeds 32 weights a cycle (7.0 cycles a texel against 5.6), and at 24 the array needs 39 cycles and 39 weight words a slot.
     - high
     - The trial synthesis still sets ``COLUMNS`` by the cell count. Any width other than 32 needs dense packing, a realignment register and a new schedule before the parameter moves. The throughput target scales to 7 x 32 / ``COLUMNS``.
     - the trial-synthesis run record
   * - R5
     - A lane sized for 54% on the synthesized netlist ends at 64 to 73% once scan flip-flops (0.365 against 0.292 um2) and the 8 to 24% growth to routing are added.
     - high
     - The lane side is set from the expected final cell area, about 110 to 115 um, and the die near 510 x 255 um. Utilization is judged on the final database.
     - the floorplan check on the placed lane
   * - R6
     - Separate job buses for the far lanes need about 690 wires over ``u_lane0``, against 520 to 570 free tracks in the reserved third of M6.
     - high
     - One job bus is shared by the four lanes, with a valid and a ready for each, so about 400 wires cross ``u_lane0``.
     - the top's global-route overflow; the floorplan check of the M6 bands
   * - R7
     - A weight fill to a slot in use rewrites it partway through a texel, and the write takes the lane's read cycle or is lost.
     - high
     - The top counts texels in flight for each slot and writes a weight word only to a slot with none. A lane stalls its network for one cycle when a write meets the memory that it reads.
     - bench run ``test=fill``
   * - R8
     - With plain synchronous resets, ``req_ready`` and ``fill_ready`` stay high until the edge after ``rst_n`` falls, so a transfer is accepted on the edge that clears the logic behind it.
     - high
     - Ready and acknowledge outputs fall one edge before the logic behind them is reset (see S4 for how the edge is timed).
     - bench runs ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both``
   * - R9
     - ``scan_en`` held by case analysis in both modes keeps one value in every mode, which sign-off refuses, and the change from shift to capture is never timed.
     - medium
     - ``scan_en`` is free and timed in ``shift`` and held at 0 only in ``func``.
     - ``signoff run --early`` on both levels in CI
   * - R10
     - Registers on port paths must lie within 5% of the period (47 ps) of their level's mean clock arrival, while the plan allowed 80 ps inside a lane and 100 ps in the top.
     - medium
     - Port registers lie within 40 ps of their level's mean arrival at every corner in ``func``. In ``shift``, where ``scan_en`` reaches every register, the period is 10 ns and the limit 493 ps.
     - the ``clocks`` check of every full sign-off run at both levels; the own clock check
   * - S1
     - A request is accepted for a slot whose new image is only partly written. Its count then holds off the rest of the load, and the texel is decoded with 10 words of the new image and 22 of the old.
     - high
     - A slot is closed from the write of any word of its image until its ``B3`` word is written, and a request for a closed slot is held in the request register before it is counted.
     - bench run ``test=fill`` (partial load with a request between)
   * - S2
     - A steady stream of requests for one slot keeps its count above zero, so a weight word for that slot, and every fill word behind it, waits forever.
     - high
     - While a weight word for a slot waits at the fill port, no new texel of that slot enters the hash unit, so the count drains and the word is written.
     - bench run ``test=fill`` (endless requests for the slot being loaded)
   * - S3
     - The top's static drop run carries no current for the four lanes, whose own logic and weight memories are most of the power, so the top can meet 1.6% while the summed drop exceeds 3%.
     - high
     - The top's drop analysis takes each lane's power from the lane's own run on the power-virus activity, at the lane's M6 supply pins, and a missing or zero lane power fails the run.
     - the top's full sign-off run, not yet run
   * - S4
     - A ready output gated by the asynchronously asserted reset falls at any time, so a running neighbour can sample it mid-transition and see a transfer both taken and refused.
     - high
     - Reset assertion is synchronized too. Each ready and acknowledge output is a register in its port's clock that falls on the first edge after the synchronized reset, and the logic behind it is reset one edge later. The minimum reset lengths include this delay.
     - bench runs ``test=reset_core`` and ``test=reset_cfg``; the port budgets in sign-off timing
   * - T1
     - The first synthesis gave 57,150 lane cells against the estimate of 27,000, so a 115 um lane would stand at about 75% utilization against the target of 54%.
     - high
     - ``COLUMNS`` stays at 32 (at 24 the lane would still hold about 48,000 cells and need the rework of R4). The lane grows to 141.48 um and the die to 623.70 x 311.85 um, still 2:1. From the first routed lane's cell area the lane then grew to 144.72 um and the die to 636.66 x 318.33 um, which the third review checked (V3).
     - the lane trial-synthesis record; the floorplan check in CI
   * - T2
     - With inferred clock gates on 4,781 of the lane's 5,223 flops, the tree builder clocked the free flops 80 to 170 ps after the gated ones, insertion reached about 300 ps against 230 ps, and the fetch store's gates missed setup by 74 ps on enables from ``job_valid``.
     - high
     - No clock gates at either level. Enables are multiplexers, and the lane tree has one level of sinks (flops 208 to 246 ps, SRAMs 223 ps). The lane grows by about 15,000 cells and every flop is clocked in every cycle, which raises the clock power when the logic is idle. The third review found no failing case in this change.
     - the lane clock-tree record; the clock targets script; the IR-drop runs
   * - V1
     - A request that reaches a lane holding a texel, after that lane's period cycle 0, waits a whole period. Requests at cycles 0, 7, 14, 21 and 37 give the fifth texel 88 cycles; sending the fifth request 14 to 29 cycles after the fourth gives 75 to 90 cycles, and 8 to 13 cycles after delays the first texel to 75, because the fifth is taken before its features are full and holds up the first texel's layer 3.
     - high
     - A period without a new texel is short: it idles four cycles after layer 2, runs layer 3 of the texel ahead and ends, so that a later texel starts a new period at once. At the end of a full period a texel is taken only if its level 0 is full or due within two cycles. Workload latency stays at 73 cycles with an interval of 7.000, and the largest latency at lower rates is 64.
     - bench run ``test=sparse`` (the review's requests, the fifth request swept from 8 to 40 cycles, 150 requests at random gaps of 7 to 60 cycles)
   * - V2
     - The specification said that two straps of a bump's net pass under its pad, one on each side of its centre. With straps of each net every 6.25 um and bumps 50 um apart, a reading with straps at whole multiples of 3.125 um from a bump's centre gives VSS bumps three straps and VDD bumps two.
     - medium
     - Not a fault of the grid: every bump centre lies halfway between a VDD and a VSS strap, 1.5625 um from each, so both nets have two straps under every pad. The specification now gives the offset.
     - the bump script's strap positions; the top's IR-drop run in sign-off, each rail reported
   * - V3
     - The specification said that the grown lane reaches 54%, while its own figures give 9,071 um2 over 16,930 um2, 53.6%, because the side is rounded up to whole row pairs.
     - medium
     - The specification gives the expected 53.6%. The floorplan targets hold the final layout between 52% and 56%.
     - the floorplan-targets script on the final lane
   * - W1
     - The band table gave band 4 the result bus of ``u_lane3`` (73 wires) and 26 reset and scan wires over ``u_lane0``, 99 against the router's 94 tracks, and counted neither the stage's ready nor the three far ``job_ready`` wires.
     - high
     - The lanes' scan chains come up the channels from the south edge, so band 4 held 76. The counts now include every return wire. The result stages went back to band 1 after the layouts of runs ``top-r4a`` and ``top-r4b`` (see W6 below), and the table gives the router's overflow of band 1 as an open item.
     - the top's global route (``top-r4c``, no overflow); sign-off's slew check
   * - W2
     - The lane pins in a band, if on M6, take the band's tracks from the wires that pass (148 in 126 at the edge of ``u_lane0``).
     - medium
     - Not a fault: the lane's job and result pins are on M4. The specification now names the layer.
     - the floorplan check in CI (pin layers and sides)
   * - W3
     - The interface still called ``job_data`` one bus shared by the four lanes, while each lane now has its own copy of the dispatcher register.
     - medium
     - The lane's port table now says that ``job_data`` comes from the lane's own copy and changes only with a beat for that lane.
     - the bench, all runs
   * - W4
     - The run from a lane's tap to its channel's stage head is about 200 um of clock wire with no buffer and no repair, longer than the 150 um data hops that read 777 ps of slew.
     - medium
     - A feed buffer at the head of the channel splits the run in two, each within the trunk's 100 um step.
     - sign-off's clock slew check (``top-r4c-signoff``)
   * - W5
     - If a chain's first flip-flop were a synchronizer's second stage, or its last a first stage, the pair would be split or the first stage would drive the scan output.
     - medium
     - Not a fault of the script: synchronizer stages are never chosen as a chain's ends, and a pair stays together. The specification now says so.
     - sign-off's crossings check; the scan shift simulation of both levels
   * - W6
     - Found in the flow, not by the review: result stages at bands 0 and 4 pulled the merge unit's select into the channels between the bands, and the result path read -267.8 ps and -330.9 ps at the clock tree.
     - high
     - The result stages are back at band 1 in regions that span the channel, as in run ``top-r3c``.
     - runs ``top-r4a``, ``top-r4b`` and ``top-r4c``
   * - W7
     - Found in the flow, not by the review: the lane's timing views gave its inputs no slew limit, so no repair at the top saw the nets into the lanes, and 127 lane input pins read over 320 ps at SS, up to 1,081 ps at ``u_lane0/entry_tag[13]``. The views' setup constraints there are single values taken with an ideal slew, and the flat timing read -7.4 ps at ``u_lane3/u_fetch/bank_port[1].odd_entry[11]`` where the top alone read +104.2 ps.
     - high
     - Each input pin of a level's timing view carries ``max_transition`` at the kit's 320 ps, and its setup constraint is taken at that input slew and its hold constraint at an ideal slew, so that both bound the lane's response within the limit (at an ideal slew the lane's first buffers behind a pin took up to 64 ps less). The top's ECO repairs against those views, and reads the lane pins again on its new global routes, because a branch that the global router laid on M2 reached 417 ps after a repair on the placement estimate had met the limit.
     - sign-off's ``electrical`` and ``slack`` checks of the top; the own flat timing check; runs ``top-eco4-electrical``, ``top-eco7-1`` and ``top-eco8-2-signoff``
   * - X1
     - A write whose ``cfg_req`` rises while ``cfg_rst_n`` is low, or just after one of the first three ``cfg_clk`` edges after its release, is taken for the repeat of an access from before the reset, acknowledged and carried out as a read.
     - high
     - The repeat flag is set only on the port-reset edge for a request that was up, and kept only where the core had carried that access out.
     - bench run ``test=reset_cfg``; sign-off's ``faults``
   * - X2
     - An access waiting for ``cfg_ack`` when ``rst_n`` falls is acknowledged during the core reset from the ``done`` already in the synchronizer, so a write is lost and a read returns the value from before the reset.
     - high
     - ``rst_n`` is sampled in the ``cfg_clk`` domain beside ``done``, ``cfg_ack`` rises only while the core is seen running, and the request stays up until the core is seen running one edge past the acknowledge or has carried the access out again after its reset. The interface gives the window that remains.
     - bench run ``test=reset_core``; sign-off's ``faults``
   * - X3
     - At power-up the core leaves its reset before the register-port logic reset reaches the held request, and writes a random value.
     - high
     - ``cfg_rst_n`` is sampled in the ``clk`` domain and the core ignores the port while it is low.
     - bench run ``test=reset_both``; the own four-state check; sign-off's ``faults``
   * - X4
     - Requests 8, 8, 8 and 10 cycles apart take 75 cycles with no bank wait, and no take rule of the two period types stays within 74 at lane spacings of 34 and 35.
     - high
     - Layer 1 reads a level two cycles after the first beat sooner: the interpolator has one stage fewer and the array takes a half from the interpolator in the cycle it is written.
     - bench run ``test=sparse``; sign-off's ``faults``
   * - X5
     - The lane's weight SRAM setup and hold checks were not derated, although the integration notes derate every SRAM check.
     - medium
     - Both lane modes and the flat check make them 10% longer.
     - the lane's sign-off ``slack`` check; the own flat timing check
   * - X6
     - A write held from before the first ``cfg_clk`` edge through both resets is carried out as a read when the repeat flag powers up at 1.
     - high
     - The repeat flag is also cleared while the core is seen in reset.
     - sign-off's ``faults``, through the sweeps of ``test=reset_both``. Since X9 the interface requires ``cfg_req`` at 0 on the first ``cfg_clk`` edge, which clears the flag, so the failing case itself lies outside it
   * - X7
     - The specification's worst latency case, requests 35 cycles apart at a lane, cannot occur without bank waits, and its latency table had a result path one cycle long and a wait row short.
     - medium
     - The specification gives the case that reaches 74 cycles exactly with no bank wait, the request gaps that cause none, and the corrected table.
     - bench run ``test=sparse``, whose pacing part sends that case and reads 74 cycles
   * - X8
     - A write that a register-port reset met before its ``cfg_ack`` rose, after the core had carried it out, was repeated as a read. A core reset before that repeat returned the register to its reset value, and the write was acknowledged and lost.
     - high
     - The repeat flag is set only for an access whose acknowledge had risen and was confirmed, with the core seen running past it. Any other access is repeated in full, since the driver still holds its bus.
     - bench run ``test=reset_both``; sign-off's ``faults``
   * - X9
     - A register-port reset that lowered ``cfg_ack`` on the first or second edge after it rose, or that met an acknowledge given in the core reset's window, left the access to be repeated with the bus as the driver had set it after seeing ``cfg_ack``. Another register was written, a read became a write, and in the second case the acknowledged write was lost.
     - high
     - The access begun for a ``cfg_req`` is held for the core until ``cfg_req`` falls, so every repeat after a reset of either domain takes it as it was presented. No port that keeps an access through a reset can tell a random start state from such an access, so the interface requires ``cfg_req`` at 0 on the first ``cfg_clk`` edge after power-up.
     - bench runs ``test=reset_cfg`` and ``test=reset_both``; sign-off's ``faults``
