Dutar-NTD specification
=======================

Dutar-NTD decodes neural texels for one shader cluster of a mobile GPU. A request names a point of a texture by two fixed-point coordinates, a material slot and a tag. The block looks up a hashed latent table at eight resolution levels, interpolates the four bilinear corners of each level into 32 features, and runs a 32-16-16-8 network with 8-bit weights and 32-bit sums to produce eight 8-bit channels. It is built in ASAP7 for 1.06 GHz (943 ps) at the SS corner (0.63 V, 100 C) as a top level, ``ntd_top``, holding four copies of one hardened partition, ``ntd_lane``. The ports, registers and ordering rules are given in the interface document, and are not repeated here.

Every layer of the network follows the generic neuron of the reference thesis (*A Generic Neuron VLSI Architecture*, Section 1.1 and Section 5.3.1): the propagation rule is a weighted sum less a bias, the threshold function is pseudo-linear, and every input is broadcast to all the multiply columns.

Data flow
---------

A request is taken into a register at the pins. From there it enters the hash unit once a lane has asked for its next texel and the request's weight slot is open. The hash unit handles two levels a cycle, so a texel leaves it as four beats. The dispatcher sends texel ``n`` to lane ``n mod 4`` and never skips a lane, so that texels stay in order without a reorder buffer. The dispatcher's output register is kept as one copy a lane, in the channel beside the lane, and each copy loads only its own lane's beats. The hash unit's bus to the copies then has a whole cycle to reach the far lane, and each lane sees a job bus that changes only for its own texels. No accepted request waits in a queue except for a weight load.

Each lane fetches one texel at a time. For each bank it presents that texel's next corner in the bank. Each of the eight banks has an arbiter beside its pins, which gives the bank to a fill write first and otherwise to the lanes in turn. The winning address reaches the SRAM in the same cycle, and the entry returns to the lane three cycles after the grant. When the four corners of a level are present, the lane interpolates them into four features and writes them to its feature register. The network reads the features two a cycle in level order, so the first layer starts on the first levels while later levels are still being fetched. Results leave each lane in order through a two-entry queue into a one-entry result stage beside the lane, and the merge unit takes them from the stage of lane ``n mod 4`` and drives the texel port. The stage takes the lane's clock-to-output delay out of the cycle in which a far lane's result crosses up to three lanes to the merge unit.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - coordinates ``u``, ``v``
     - unsigned, 15 fraction bits
   * - level scale ``S``
     - unsigned 16-bit integer, cells per unit coordinate
   * - cell index ``cx``, ``cy``
     - unsigned 16 bits, arithmetic modulo 2^16
   * - fractions ``fx``, ``fy``
     - unsigned, 8 fraction bits
   * - features, weights, hidden activations
     - signed 8 bits
   * - biases
     - signed 16 bits
   * - sums
     - signed 32 bits
   * - output channels
     - unsigned 8 bits

Hash
----

For level ``L`` (0 to 7) with scale ``S = SCALE<L>``, the products ``pu = u S`` and ``pv = v S`` have 31 bits. The cell and fraction are ``cx = pu[30:15]``, ``fx = pu[14:7]``, ``cy = pv[30:15]`` and ``fy = pv[14:7]``.

Corner ``(dx, dy)``, with ``dx`` and ``dy`` each 0 or 1, lies at ``X = cx + dx`` and ``Y = cy + dy`` (modulo 2^16). Its table index has 14 bits:

* bank ``= {L[0], Y[0], X[0]}`` (3 bits),
* hash ``h = (X' XOR 2654435761 Y' XOR 805459861 L) mod 2^11``, where ``X' = X >> 1`` and ``Y' = Y >> 1``,
* word ``= h[10:3]`` and entry ``= h[2:0]``.

Only the low 11 bits of each product matter, so the constants reduce to 433 and 1941. The bank is not hashed. Because ``X`` and ``X + 1`` differ in parity, the four corners of a level fall in four different banks, the eight corners of a beat in all eight, and every texel reads exactly four entries from each bank. A texel never meets itself on a bank, and the bank load is even over any set of texels.

Interpolation
-------------

Let ``c(dx, dy)`` be feature ``k`` (0 to 3) of the entry of corner ``(dx, dy)`` at level ``L``. The feature is

::

    a0 = c(0,0) (256 - fx) + c(1,0) fx
    a1 = c(0,1) (256 - fx) + c(1,1) fx
    x[4 L + k] = (a0 (256 - fy) + a1 fy + 32768) >> 16

with an arithmetic shift. The result is a convex combination rounded to nearest with halves upward, so it always lies within -128 to 127 and needs no clamp. The lane evaluates it as ``(c(0,0) 65536 + (c(1,0) - c(0,0)) fx 256 + (c(0,1) - c(0,0)) fy 256 + (c(1,1) - c(1,0) - c(0,1) + c(0,0)) fx fy + 32768) >> 16``, which is exactly equal, with ``fx fy`` formed in the fetch store when the beat arrives, the three products in one stage and their sum in the next.

Network
-------

The network has 32 inputs ``x``, 16 first-layer neurons ``h1``, 16 second-layer neurons ``h2`` and 8 outputs ``y``. For neuron ``n`` of layer ``l``

::

    sum = sum over i of w[n][i] z[i]
    out = clamp((sum >> s) - b[n], lo, hi)

where ``z`` is the layer's input, ``s`` the layer's shift, the shift is arithmetic, and ``(lo, hi)`` is (-128, 127) for the two hidden layers and (0, 255) for the output layer. The sum has 32 bits and cannot overflow (32 products of at most 2^14). This is the thesis's weighted sum less a bias, ``sum - b 2^s``, followed by a pseudo-linear threshold with slope ``2^-s``, computed in an order that needs no wider adder.

The multiply array has ``COLUMNS`` = 32 columns in four groups of eight. Column ``c = 8 g + j`` is column ``j`` of group ``g``. Each cycle, one weight word supplies byte ``c`` (bits ``8 c + 7 : 8 c``) to column ``c``, and each group receives one input, which it broadcasts to its eight columns. A column multiplies, registers the product and accumulates it in 32 bits.

.. list-table:: Weight words of one slot
   :header-rows: 1

   * - Layer
     - Words
     - Input of group ``g`` in word ``t``
     - Neuron of column ``8 g + j``
   * - 1
     - ``W0`` to ``W15`` (``t`` = 0 to 15)
     - ``x[2 t + g[0]]``
     - ``h1[8 g[1] + j]``
   * - 2
     - ``W16`` to ``W23`` (``t`` = 0 to 7)
     - ``h1[2 t + g[0]]``
     - ``h2[8 g[1] + j]``
   * - 3
     - ``W24`` to ``W27`` (``t`` = 0 to 3)
     - ``h2[4 t + g]``
     - ``y[j]``

At the end of a layer the two groups that share a neuron (layers 1 and 2) or all four groups (layer 3) are added. The bias and threshold words of a slot are:

.. list-table:: Bias and threshold words
   :header-rows: 1

   * - Word
     - Contents
   * - ``B0``
     - bias of ``h1[n]`` in bits ``16 n + 15 : 16 n``
   * - ``B1``
     - bias of ``h2[n]`` in bits ``16 n + 15 : 16 n``
   * - ``B2``
     - bias of ``y[n]`` in bits ``16 n + 15 : 16 n``, n = 0 to 7; bits 255:128 unused
   * - ``B3``
     - shift of layer ``l`` (1 to 3) in bits ``8 (l - 1) + 4 : 8 (l - 1)``; other bits unused

Output channel ``n`` of the texel is ``y[n]``.

Lane schedule
-------------

A texel needs 32 x 16 + 16 x 16 + 16 x 8 = 896 products, which is 28 cycles of the 32-column array. The network keeps two texel contexts and repeats a 28-cycle period:

.. list-table:: Period of the network
   :header-rows: 1

   * - Period cycles
     - Layer
     - Weight memory read
     - Bias memory read
   * - 0 to 15
     - layer 1 of texel ``n``
     - ``W0`` to ``W15`` of slot ``s(n)``
     - ``B0`` and ``B3`` of ``s(n)``
   * - 16 to 19
     - layer 3 of texel ``n - 1``
     - ``W24`` to ``W27`` of ``s(n - 1)``
     - ``B2`` and ``B3`` of ``s(n - 1)``
   * - 20 to 27
     - layer 2 of texel ``n``
     - ``W16`` to ``W23`` of ``s(n)``
     - ``B1`` and ``B3`` of ``s(n)``

Each layer has at least four cycles between the last product of the layer it depends on and its own first input: layer 2 of texel ``n`` waits from cycle 15 to 20, and layer 3 of texel ``n`` runs at cycle 44, 16 cycles after layer 2 ends. The array is busy in every cycle of a full period. A layer reads its biases from the memory that holds the other two slots' weights, which no other layer reads at the time. A layer always runs whole, because each column has one accumulator.

A texel is taken into the network at the end of a period, or at once when the network holds no texel. At the end of a full period it is taken only if layer 1 can read its level 0 in the next cycle, that is, if its first beat came at least four cycles earlier, since layer 1 can read a level six cycles after the first beat without conflicts. A longer wait in layer 1 would hold up layer 3 of the texel ahead of it. When no texel ``n`` is taken, the period is short: it idles in cycles 0 to 3, which keeps the four cycles after layer 2 of texel ``n - 1``, runs layer 3 of texel ``n - 1`` in cycles 16 to 19 and ends there. A texel that arrives later then starts a new period at once instead of waiting a whole period. A period without texel ``n - 1`` runs its layer-3 cycles idle and keeps its length.

Layer 1 reads level ``L`` in period cycles ``2 L`` and ``2 L + 1``. Each level of the feature register has a full flag. The interpolator writes a level only when its flag is clear, and layer 1 clears it after reading. Layer 1 may load a half in the cycle in which the interpolator writes it, and the array then takes that half from the interpolator instead of the feature register. The network stalls, whole, in a cycle in which the level that layer 1 needs is neither full nor written in the next cycle, in which a weight write meets the memory that it reads, or in which the result queue could overflow. The fetch store is free for the next texel as soon as the last level is interpolated, and the lane then asks for its next job.

Four lanes sustain one texel every 7 cycles. The banks then deliver 32 entries per 7 cycles, which is 57% of their read slots, and each lane reads one 256-bit weight word every cycle.

The top admits texels at least 7 cycles apart. Without that spacing a burst of demands after start-up locks the four lane periods together at uneven offsets, and one lane's requests then wait in the request register for up to 14 cycles.

Latency is counted from the ``clk`` edge at which a request is transferred to the edge at which its texel is transferred, with ``tex_ready`` at 1, no fill word or weight load and no register write. The limit of 74 cycles holds at any request timing without conflicts, that is, without a lane waiting for a bank that another lane holds. Layer 1 of a texel can start 11 cycles after its request, and a texel whose layer 3 runs in a full period leaves 28 cycles after layer 1 of the next texel starts. Because a texel is taken at the end of a full period only when its layer 1 can start at once, layer 1 never starts more than 7 cycles after its level 0 can be read, so a texel whose first beat comes 5 cycles after its request leaves at most 74 cycles after it. The bound is reached exactly, with no bank wait, when a lane's requests come 32, 34, 39 and 32 cycles apart (request gaps 8, 8, 8, 8, 8, 8, 8, 10, 8, 8, 8, 15 and then 8): three short periods in a row leave layer 1 of a texel seven cycles after its level 0 can be read, and the next texel is then taken in a full period. Two consecutive texels meet on a bank when their first beats are 2, 4, 5, 7, 9, 11 or 13 cycles apart, so request gaps of 8, 10, 12 and 14 cycles or more cause no bank wait between them. A request that waits in the request register for the 7-cycle admission spacing adds its wait, and every such wait that was simulated came with bank waits.

.. list-table:: Request-to-texel latency without conflicts
   :header-rows: 1

   * - Step
     - Plan (cycles)
     - As built (cycles)
   * - request register, admission, hash and dispatch to the first beat at the lane
     - 6
     - 5
   * - first beat to layer 1 start (fetch and interpolation of level 0)
     - 5
     - 6
   * - layer 1 start to the last threshold of layer 3
     - 52
     - 53
   * - result queue, result stage, merge and texel register
     - 3
     - 3
   * - wait for the period and for the lane's demand
     - 0
     - up to 7
   * - total, against a limit of 74
     - 66
     - 67 with no wait, 74 at most

A lane raises ``job_ready`` at period cycle 13 once its fetch store is free and the network has taken its previous texel, or at once when it has no texel in layers 1 and 2. The demand then meets the top's five cycles to the first beat with three cycles to spare. Each level of the feature register is written in two halves on consecutive cycles, and its full flag is set with the first half. Each layer reads ``B3`` with its second-last weight word and its own bias word with its last. The result queue is checked at the first word of layer 3, which stalls while both entries are full.

Only 32 columns match the 256-bit weight word and the 16, 16 and 8 neurons of the layers. ``COLUMNS`` is a parameter of the lane, but widths of 24 or 40 would need densely packed weights, a realignment register and a new schedule, and are not built.

Bank access
-----------

A lane's request register drives its bank request across up to 420 um of wire to the arbiter beside the bank's pins, which selects it and drives the SRAM address in the same cycle. The grant is registered and returns to the lane one cycle later, so the arbiter ignores a lane's request for a bank in the cycle after granting it. A lane can therefore take a bank at most every second cycle. The bank reads one 256-bit word, selects the 32-bit entry by its offset, registers it, and drives the entry bus to all four lanes through a second register in the routing strip. Each lane samples the entries whose lane field matches its own.

The arbiter's state is a round-robin pointer and a one-cycle mask. The pointer names the lane served last and moves only when a lane is granted, so a fill cycle leaves it alone, and the search for the next lane starts just after it. The mask is the grant register itself, so the lane granted in one cycle is skipped in the next, whether or not a fill takes that cycle. When a fill meets a masked lane, the fill wins, no lane is granted and the mask lapses in the next cycle. A lane acts on ``bank_grant`` in the cycle it arrives and presents its next request from the cycle after. It takes its next texel only when every entry of the current one has arrived, because ``entry_tag`` carries the beat and not the texel. A fill write takes its bank's cycle however many lanes wait, so a long run of table words to one bank stalls every lane that needs that bank until the run ends.

The protocol was model-checked before the RTL with two Murphi models, run by ``make model``. One models the messages between two lanes, two banks and the fill writer, with two texels a lane and up to two fills, and checks that each corner is granted and returned exactly once, that each entry is the word as it stood at the grant and agrees with the fill order, that texels leave in request order, and that every texel finishes (2.7 million states). The other models one bank against three lanes cycle by cycle, with the request registers, the pointer, the mask, the grant register and both entry registers, and checks the fill priority, the mask, the three-cycle return in order and a wait of at most three cycles without a fill (38,784 states; 960,512 at four lanes). Neither found an error. The message model merges request, hash and dispatch into one step, leaves out job beats, gives each bank one word and keeps the texel port ready, which the two-entry result queue of each lane makes safe for two texels a lane but which is argued rather than checked for more.

.. list-table:: Bank timing budgets at SS
   :header-rows: 1

   * - Path
     - Budget (ps)
   * - lane request register to SRAM address
     - 580: 45 clock to output, 280 wire, 80 arbitration, 60 multiplexer, 55 setup, 30 uncertainty, 30 derate
   * - SRAM read to entry register
     - 380: 240 read with the 10% derate, 80 select, 30 setup, 30 uncertainty

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Words x bits
     - Contents
   * - 8 in ``ntd_top``
     - ``fakeram7_256x256``
     - 256 x 256
     - latent table: 16,384 entries of four features, eight entries a word
   * - 2 in each ``ntd_lane``
     - ``fakeram7_64x256``
     - 64 x 256
     - weight images of the four slots, as the interface document gives

Every SRAM sits behind a wrapper. The kit ships no model of ``fakeram7_64x256``, and its ``fakeram7_256x256`` model ORs a write into the old word, so the project has its own models of both. The SRAM Liberty is typical only, so its timing takes a 10% derate, and its power is estimated at 6 mW for a 256x256 macro and 3 mW for a 64x256 macro.

Floorplan
---------

The die is a 2:1 rectangle of 636.66 x 318.33 um. The four lanes stand in a row along the south edge, ``u_lane0`` to ``u_lane3`` from west to east, all in R0, with channels of 10 um between them against a limit of 12 um. A column of top logic about 25 um wide lies west of ``u_lane0`` and holds the request register, hash, dispatch and merge, with the register-port logic at its south end. North of the lanes, a strip of about 30 um carries the bank request, entry and weight-fill buses, and above it the eight banks stand in mirrored pairs, one pair above each lane, with their pin edges facing a channel of about 35 um that holds the pair's arbiters and read path. Requests and texels are on the west edge, the fill port on the north edge and the register port on the south edge.

A lane is square, 144.72 um on a side, sized from the first routed lane so that the final layout reaches 54% utilization. The plan's 110 to 115 um assumed 27,000 cells a lane, and the first synthesis gave 57,150. The first routed lane, on a 141.48 um outline sized from that synthesis with 18% added for the clock tree, repair and hold buffers, ended at 9,071 um2 of cells and 56.6%, because the enable multiplexers that replaced the clock gates came after the outline. At 54% those cells need 16,798 um2 of free core, and with the SRAM stack and its halos (3,393 um2) the core is 20,191 um2, 142.1 um a side. The lane adds 1.08 um margins and is rounded up to whole row pairs, which gives 53.6% at the same cell area. Utilization is the area of placed standard cells (taps, clock and repair buffers included, fill and decap excluded) over the core area not covered by macros and their halos. The two weight SRAMs (93.6 um together) are stacked along the east edge with their pins facing west, the multiply array lies against that pin edge, the fetch store and interpolator along the north edge under the bank pins, and the job and result logic at the west edge. Each SRAM is placed so that its pin stubs lie on M4 tracks and an M5 track runs through the middle of each stub.

Lanes route M1 to M6. One third of the M6 tracks over each lane, in six horizontal bands of 8.06 um (126 tracks each), carry no lane wire or strap and appear free in the lane's abstract. Narrow bands keep the M5 spans between the lane's M6 straps short, which the drop over the multiply array needs. The top uses them for the job bus and the result buses of the far lanes, with repeaters in the channels, and routes up to M7. M8 and M9 carry only power. The global router counts only some of a band's tracks as free: with the platform's reserve of a quarter of every layer it left about 3 of the 9 M6 tracks in a gcell of a band, and it counts no M7 track above the lanes' M6 obstructions. The top's global route therefore keeps every M6 and M7 track, and its clock trunk takes double spacing so that the signal wires packed onto the strip's M6 do not slow it (run ``top-band-eco-1``). The job bus has bands 2 and 3 to itself, and the dispatcher's copy for each lane stands in the channel west of the lane at their height. The result stages stand in the same channels at band 1, beside the lanes' result pins, as the merge unit needs them (see the run record of the top's job stages, bands and clock heads). A result stage's region spans the channel's 6 um of rows, so that the merge unit's select stays in the west column. The job stage's region takes the half of the rows beside the lane, from the result region up, and the other half holds the repeaters and clock buffers of the buses that pass, since the placer keeps every other cell out of a region.

.. list-table:: Reserved M6 bands over a lane (from the south edge)
   :header-rows: 1

   * - Band
     - Span (um)
     - Bus
     - Wires over ``u_lane0``
   * - 0
     - 8.000 to 16.064
     - overflow of the result buses
     - 
   * - 1
     - 32.128 to 40.192
     - result buses, the lanes' result pins
     - 222
   * - 2, 3
     - 56.256 to 64.320, 80.384 to 88.448
     - job bus, the lanes' job pins in band 2
     - 140
   * - 4
     - 104.512 to 112.576
     - the lanes' reset and ``scan_en``, their reset and scan pins
     - 2
   * - 5
     - 128.640 to 136.704
     - free
     - 

A result bus is 72 data wires, the valid and the stage's ready. The job bus is 134 data wires, the valid and the two-bit lane, and the three far lanes' ``job_ready``. The lanes' scan chains come up the channels from the south edge. The lane pins are on M4 at the height of their bands, so they take no M6 track. The three result buses over ``u_lane0`` exceed band 1, and the router takes the rest into the neighbouring bands. With the reserve on M6 and M7 it took them round the lanes instead, through the bus strip or the 1.4 um strip south of the lanes on M2 and M4, where a 150 um hop of ``top-r3-eco`` read 8 kOhm and 777 ps of slew at SS. Stages at bands 1, 0 and 4 for ``u_lane1`` to ``u_lane3`` pulled the merge unit's select between the bands and failed the result path by more than 250 ps at the clock tree (runs ``top-r4a`` and ``top-r4b``).

Clocking
--------

``clk`` enters the top on the west edge beside the bus strip and runs on a trunk of SLVT buffers along the middle of the strip. The spine goes from the port to the channel between ``u_lane1`` and ``u_lane2``, splits there into two runs to the channels at the quarter points, and each of those splits again into a tap above a lane's centre, so that every lane column is reached through the same number of buffers over about the same length of wire. Each tap drives the lane's clock pin, which lies at the centre of the lane's north edge, and a buffer that heads the tree of that column's top registers and bank SRAMs. The west column's registers have a head of their own on the first tap, so that their clock passes the same trunk as the lanes' and follows it across corners. The dispatcher copies in each channel east of ``u_lane0`` have a head of their own among them, fed from the tap of the lane east of the channel through a buffer at the head of the channel. The result stages in the channels hang on the nearest bank column. The heads are delayed by buffers in front of them until their registers are clocked with the lanes' registers, which each lane's own tree clocks about 166 ps after its pin at SS. The flow's tree builder makes only the trees below the heads. It leaves the result stages of ``g_result[2]`` and ``g_result[3]`` off the trees of their columns, so that their heads drive them across the channel, and the repair after the tree clones each of those two heads beside its result stage. The clock pins that such a clone drives are then split into groups of at most 14, each on its own copy of the clone fed from the head's input and placed beside the group, so that no clone drives a whole result stage. Repair leaves the trunk's buffers and heads alone otherwise. Repair after the tree once cloned a column head onto a lane's tap, which loaded that lane's clock pin and clocked it 27 ps after the others.

Inside the lane the tree has a single level of sinks, because no register is behind a clock gate. Every enable is a multiplexer ahead of its flip-flop. The tree builder balanced gated branches against free ones poorly, and a clock gate clocked ahead of its flops left no room for enables that arrive late in the cycle (see the run record of the lane clock tree). Each SRAM clock pin has a buffer of its own beside the pin, fed from the register tree at the level of the flops' last buffer, so that the SRAM is clocked with the registers and not on a separate macro tree.

The insertion delay at SS is at most 595 ps in all, of which at most 365 ps lies between the port and a lane's clock pin and at most 230 ps inside a lane. The plan split it as 340 and 230 ps and left 25 ps unassigned. The lane's own tree measures 223.3 ps alone at SS and 196.7 to 199.6 ps in the top (run ``lane-fill-eco`` and the own clock check on ``top-r4c``), so the lane keeps its 230 ps and the top's share is the remaining 365 ps. Registers inside a lane lie within 80 ps of each other, and the top's registers and SRAM clock pins within 100 ps of the lanes' registers. Registers on port paths lie within 40 ps of their own level's mean clock arrival at every corner in ``func``, 7 ps inside the 5% of the period that sign-off allows. In ``shift`` the free ``scan_en`` makes every register a port register, and the limit is 5% of the 10 ns period, so these are held within 493 ps.

The ECO stage on each routed level adjusts the tree where the routed layout shows it off target. A register clock pin whose slew at SS exceeds 58 ps (sign-off allows 60 ps at TT, which reads about 0.92 times SS) is moved to the nearest leaf net of the same tree; one lane register 46 um from its leaf and 24 bank registers up to 94 um from theirs needed it. The top has seven ECO stages, numbered one to eight (a sixth, routed incrementally, never converged and was removed), each on the routed result of the one before. The first repairs the routed top and routes it again from a new global route, which gives the clock trunk its double spacing and makes the trunk up to 42 ps faster, so the second sets the clock arrivals on that trunk. The third, fifth and seventh repeat the repair and the new route as the lanes' views and the clock window were corrected, and the fourth and eighth only swap cells to a faster threshold of the same size, which keeps every route. A rebuild from the sources (``make signoff``) takes the flow's routed top through three stages instead: the first stage's settings with the stronger window buffer and the route slew check below, the seventh stage's settings on its result, and the threshold swaps. From the third stage on, each repair and new route ended within about 10 ps of setup of the one before, so repeating it gains nothing that the swaps do not take. The lane's ECO is followed by the same threshold swaps (``make lane-vt``), since its repair on the estimate can lose setup in the reroute from the guides (15.1 ps on the threshold unit in the first rebuild). After its new global route the seventh reads the slew at every lane pin on the global routes and puts a buffer halfway along each branch over 256 ps, because a branch laid on M2 has several times the resistance that the placement estimate assumes. Every net of ``clk`` whose registers or SRAM clock pins it clocks before 450 ps at SS on average gets a delay buffer between its driver and those pins, one more a round, unless the paths that its registers launch have less than 45 ps of setup slack. A repeater net that also feeds further clock buffers keeps its buffers and wires, and its register pins move to the nearest net at or after 450 ps instead. The top's latest pins stand at about 539 ps and the lanes' earliest at about 450 ps, so 450 ps keeps both levels within 100 ps with 11 ps in hand. A register that launches a setup path under 15 ps then moves its clock pin to a net at least 20 ps earlier whose driver lies within 30 um, where the paths into the register keep that gain and 45 ps, and the capture net of such a path gets delay buffers while the paths from its registers keep 45 ps, its latest pin stays 25 ps before the level's latest and no more than 35 ps after the level's mean arrival, because the merge unit's texel registers are port registers. The ECO's repair leaves the tree alone, and it repairs setup and hold a second time on the parasitics of its new global route, where the clock nets that it changed have their routes.

The lane's port budgets count from the mean arrival of ``clk`` at the lane's registers, as the top's do. Its job inputs (``job_valid``, ``job_data``, ``result_ready``) have 500 ps, its other inputs and its outputs 600 ps, and its bank requests 750 ps (bank access). The job bus comes from the dispatcher copy in the channel beside each lane, and reached the lanes at SS at most 233.0 ps after their mean clock edge on ``top-r4c``; the bank entries and the fill word cross the strip and reached ``u_lane3`` at 644.9 ps and 756.2 ps, beyond their 600 ps, so on those inputs the lane's own sign-off is optimistic and only the top's, through the lane's timing view, judges the whole path. The job, bank and fill inputs come from registers of the top and have a minimum delay of 40 ps in both modes, because the same registers drive them over the same wires in ``shift``. The reset and scan inputs and all outputs have 0. The lane is therefore not padded for hold on those inputs up to 40 ps after its mean clock edge, and the top meets what the lane's timing view asks beyond that at its own side. With a minimum of 0 the lane's ECO padded its fill and grant inputs, which cost the lane 14.7 ps of setup at SS behind ``bank_grant[5]`` and gave the lane's view 68 ps of setup at ``wfill_data``, which the top's fill bus then missed by 76.1 ps (run ``lane-fill-eco-signoff`` and ``top-r4c-signoff``). On ``top-r4c`` the earliest of these inputs reached the lane at FF 11.2 ps (``bank_grant``), 21.7 ps (``job_data``) and 51.6 ps (``wfill_data``) after its mean clock edge, measured at the first cell inside the lane (a flat probe of the routed top with the lane of ``lane-fill-eco``). The lane's ECO stage takes off the hold buffers that the lane's flow put on ``wfill_*`` before its repair (818 of them), because the flat path through them missed the fill bus to ``u_lane3`` by 41.7 ps at SS where the lane's view read it as met (run ``lane-fill-pads-eco-3``). The lane's timing view gives each input a setup and hold constraint of one value and a ``max_transition`` of 320 ps, the kit's limit, so that the top's repair and its sign-off keep the nets into the lanes within the slew that the lane's cells are characterized for. The setup constraint is taken with an input slew at that limit and the hold constraint with an ideal slew, so that each bounds the lane's response to any slew within the limit (design review W7). At an ideal slew the lane's first buffers behind ``entry_data[252]`` took 64 ps less than at 320 ps, which the top's own timing then left out.

``cfg_clk`` (8 ns) drives only the register-port logic. In the ``shift`` mode both clocks run at 10 ns. Each clock has 30 ps of setup and 10 ps of hold uncertainty. The flow's constraints leave ``scan_en`` free, arriving at the clock edge, so that its buffer tree is built and the shift paths are repaired for hold.

Reset and test
--------------

Both resets are synchronized in the top, in assertion and in release, and every other register uses a synchronous reset or none, because the ASAP7 scan flip-flops have no asynchronous reset. The lanes get the top's synchronized core reset. Scan is mux-D with ``SDFH`` cells, swapped in after floorplan and stitched by location after global placement. Each lane has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), and the top's core domain two (``scan_in[16]`` and ``scan_in[17]``) and its register-port domain one (``scan_in[18]``). At the top, ``scan_in[4i+3:4i]`` and ``scan_out[4i+3:4i]`` reach the chains of lane ``i``. No chain crosses a clock domain or a level. The flip-flops of a domain are taken in a serpentine over strips of 10.8 um, and the sequence is cut into chains of equal length. Each chain then begins at its flip-flop nearest ``scan_in`` and ends at its flip-flop nearest ``scan_out``, so that the output path in ``func`` is short and the last register lies with the port's own logic. Synchronizer stages are never chosen as a chain's ends. A synchronizer's first stage is always followed by its own second stage, so that it drives nothing else and no chain ends on it. Each chain's input and output pass through a buffer beside the port. Because ``SDFH`` has only an inverted output, every stage inverts, and a chain of odd length delivers the complement of its input. In the ``shift`` mode ``scan_en`` is a free input, so that shift and capture are both timed. In the ``func`` mode it is held at 0.

Power
-----

Static drop is linear in current, so the limit of 3% of the supply at 1.25 times the power-virus power is 2.4% at the virus power itself. The drops of the two levels add, so the lane is allowed 0.8% from its M6 pins and the top 1.6% from the bumps to the lane pins and its own cells. The lane grid uses M1 and M2 rails, M5 straps, and M6 straps outside the reserved bands, which are also its power pins. The top adds M7 straps that meet the lanes' M6 and an M8 and M9 mesh fed from bumps on a 50 um grid that alternate between VDD and VSS. The top's drop analysis carries each lane's power, taken from the lane's own sign-off run on the power-virus activity and applied at its M6 supply pins, so that the top's 1.6% covers the current of the whole block. A lane power that is missing or zero fails that run.

Neither level has clock gates. Every enable is a multiplexer ahead of its flip-flop, so every flip-flop is clocked in every cycle, and the clock tree and the flip-flops' clock pins draw their full power whether the logic is busy or idle. This is a known power weakness. Gates that the tree builder can balance against the free branches are later work.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Each net
   * - M1, M2
     - cell rails, 0.018 um
     - every 0.54 um
   * - M5
     - 0.12 um pairs
     - every 2.7 um
   * - M6
     - 0.288 um pairs, outside the lanes
     - every 5.4 um
   * - M7
     - 0.544 um, the widest in the layer's width table
     - every 5.4 um
   * - M8, M9
     - 2.0 um, the widest that the rules allow
     - every 6.25 um, the nets alternating every 3.125 um

The mesh is lined up with the bumps. Every bump centre lies halfway between a VDD and a VSS strap, 1.5625 um from each, and because the 50 um bump pitch is eight periods of the mesh, the same holds at every bump. Two straps of a bump's net therefore lie whole under its 16 um pad, at 1.5625 um on one side of its centre and 4.6875 um on the other, for VDD and VSS bumps alike. The drop analysis joins a block's current to each pin shape at the shape's centre, and each lane supply pin is one 0.288 um strap across the lane. The top's database therefore carries 5.4 um pieces laid over each lane pin, at the pitch of the lane's M5 straps, which is where the lane takes the current from its pins. Without them the whole lane current would be drawn at the lane's centre line, about 90 ohm from the ends of each pin.
