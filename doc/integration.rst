Dutar-NTD integration
=====================

Dutar-NTD is delivered as one hard block, ``ntd_top``, built in ASAP7 for a core clock of 943 ps at the SS corner (0.63 V, 100 C). The block holds four copies of the hardened partition ``ntd_lane``, named ``u_lane0`` to ``u_lane3`` from west to east, which stand in a row along the south edge of a 2:1 outline. The eight latent-table SRAM banks stand above the lanes, beyond a bus strip 30 um high, and a column of top logic lies west of ``u_lane0``. The block has no pads. Port functions, protocols and registers are given in the Dutar-NTD interface document and are not repeated here.

Pins
----

Signal pins are 0.024 um wide and reach 0.2 um into the block from its edge. West pins are on M4, north and south pins on M5. Within a group the pins follow the order listed, with bit 0 of each bus first, from south to north on the west edge and from west to east on the north and south edges. Positions are measured from the south-west corner of the block, and the LEF view gives the exact place of each pin.

=============== ====== ===== ========== ============== ==========================================
Group           Edge   Layer Pitch (um) First pin      Pins, in order
=============== ====== ===== ========== ============== ==========================================
Scan            west   M4    0.48       y = 4.35 um    ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, then ``scan_in[n]`` and ``scan_out[n]`` for n = 16, 17 and 18
Texels          west   M4    0.384      y = 21.35 um   ``tex_valid``, ``tex_ready``, ``tex_data``
Requests        west   M4    0.384      y = 61.35 um   ``req_valid``, ``req_ready``, ``req_data``
Clock and reset west   M4    8          see below      ``rst_n``, ``clk``
Fill port       north  M5    0.48       x = 5.296 um   ``fill_valid``, ``fill_ready``, ``fill_addr``, ``fill_data``
Register port   south  M5    0.336      see below      ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
Scan            south  M5    0.48       see below      ``scan_in[n]`` and ``scan_out[n]`` for the four chains of a lane, in pairs
Supplies        top    M9    50         see below      ``VDD``, ``VSS``
=============== ====== ===== ========== ============== ==========================================

``rst_n`` and ``clk`` lie 11 um and 19 um north of the lanes' north edge, beside the middle of the bus strip. The register port is centred under the west column. The chains of ``u_lane1`` to ``u_lane3`` are centred in the 10 um channel west of their lane. The supply pins are described in section Supplies and bumps.

Clocks and resets
-----------------

============= ========== =========== ==================================================
Clock         ``func``   ``shift``   Drives
============= ========== =========== ==================================================
``clk``       943 ps     10 ns       the lanes, the banks and the core logic of the top
``cfg_clk``   8 ns       10 ns       the register-port logic
============= ========== =========== ==================================================

The two clocks are asynchronous in both modes and need no phase relation. Each crossing between them inside the block passes through a handshake with two-stage synchronizers. Both clocks were timed with 30 ps of setup and 10 ps of hold uncertainty.

=============== ============= ======================
Reset           Domain        Minimum length
=============== ============= ======================
``rst_n``       ``clk``       16 ``clk`` cycles
``cfg_rst_n``   ``cfg_clk``   8 ``cfg_clk`` cycles
=============== ============= ======================

Both resets are active low and may be asserted and released asynchronously. Each is synchronized by two stages in its own domain, in assertion as well as in release, and its clock must run while it is asserted. Each is also sampled as a level by two stages in the other domain, so that the register port sees when the core is in reset and the core ignores the register port while it is in reset. At power-up both must be asserted together, ``cfg_req`` must be 0 on the first rising edge of ``cfg_clk``, and the resets may be released in either order. The behaviour of the ports during and after a reset is given in the interface document, section Resets.

Clock insertion and skew
------------------------

``clk`` runs from its pin on a trunk of SLVT buffers along the bus strip, which reaches the four lane columns through the same number of buffers. The registers and SRAM clock pins of the top are delayed to be clocked with the registers inside the lanes. The Dutar-NTD specification, section Clocking, sets the bounds below. No insertion or skew bound is specified for ``cfg_clk``.

================================================================= ==========================
Quantity                                                          Bound
================================================================= ==========================
insertion delay from the ``clk`` pin to the registers, SS          at most 595 ps
part of it from the ``clk`` pin to a lane's clock pin, SS          at most 365 ps
part of it inside a lane, SS                                       at most 230 ps
spread of the registers inside a lane                              at most 80 ps
top registers and SRAM clock pins against the lanes' registers     within 100 ps
registers on port paths against their level's mean arrival, func   within 40 ps at every corner
the same in shift, where ``scan_en`` reaches every register         within 493 ps at every corner
================================================================= ==========================

Port budgets
------------

Each budget counts from the mean arrival of its clock at the block's registers, not from the clock pin. An input delay is the time the chip takes from that clock edge to the block's input pin. An output delay is the time the chip needs from the block's output pin to the next such edge. The minimum delay of each budget is 0. The budgets hold when the chip's registers on these paths are clocked together with the block's registers, that is, with the block's insertion delay balanced in the chip's clock tree. In the SDC of the hand-off each port delay names the clock pin of one register of the block as its reference pin, a register that the sign-off run found at the mean clock arrival at SS.

=========== ======== ======== ==============================================================
Clock       Input    Output   Ports in the ``func`` mode
=========== ======== ======== ==============================================================
``clk``     380 ps   380 ps   request port, ``req_valid`` and ``req_data`` in, ``req_ready`` out
``clk``     425 ps   425 ps   texel port, ``tex_ready`` in, ``tex_valid`` and ``tex_data`` out
``clk``     515 ps   515 ps   fill port, ``fill_valid``, ``fill_addr`` and ``fill_data`` in, ``fill_ready`` out
``cfg_clk`` 4 ns     4 ns     register port, ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` in, ``cfg_ack`` and ``cfg_rdata`` out
``clk``     380 ps   380 ps   ``scan_in[17:0]`` in, ``scan_out[17:0]`` out
``cfg_clk`` 380 ps   380 ps   ``scan_in[18]`` in, ``scan_out[18]`` out
=========== ======== ======== ==============================================================

In ``func`` mode ``scan_en`` is held at 0. In ``shift`` mode each data input and output, the scan ports included, has 4 ns both ways against the clock of its domain, and ``scan_en`` has 4 ns against both clocks. The resets have no port budget in either mode. Inside the block each reaches its synchronizers within one period of its clock, and in ``func`` ``cfg_rst_n`` reaches the one in the ``clk`` domain within one ``clk`` period. Inputs were timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs with a load of 10 fF.

Layers
------

The lanes route on M1 to M6. Over each lane, six horizontal bands of M6 carry no lane wire or strap and are left free in the lane's LEF view. Each band is 8.064 um high (126 tracks) and crosses the whole lane, and together the bands hold one third of the lane's M6 tracks. The lanes are placed in R0, and the bands lie at the same heights above the south edge of each lane.

========================= ======== ======== ======== ======== ========= =========
Band                      1        2        3        4        5         6
========================= ======== ======== ======== ======== ========= =========
from (um above the lane)  8.000    32.128   56.256   80.384   104.512   128.640
to (um above the lane)    16.064   40.192   64.320   88.448   112.576   136.704
========================= ======== ======== ======== ======== ========= =========

The top routes the job bus and the result buses of the far lanes in these bands, with repeaters in the channels between the lanes. It routes signals up to M7, and its M7 also carries power straps that land on the lanes' M6 supply pins. M8 and M9 carry only power. The block's LEF view obstructs M1 to M9 over its whole area, and no chip wiring passes over the block.

Supplies and bumps
------------------

The block has two supplies, ``VDD`` and ``VSS``. Their pins are on M9 at the sites of the package bumps, which the block does not draw. The sites form an array of 12 columns by 6 rows at a pitch of 50 um, centred on the block, with 16 um pads. ``VDD`` and ``VSS`` alternate along both rows and columns, and the south-west site is ``VDD``.

The M8 and M9 meshes have straps 2.0 um wide that alternate between the nets every 3.125 um. The mesh is lined up with the bumps, and the centre of each site lies halfway between a ``VDD`` and a ``VSS`` strap on M9. Two M9 straps of the site's net lie whole under each pad, and each carries one pin shape 2.0 um wide and 16 um high, centred on the site in y. The drop analysis feeds the block at these shapes of all 72 sites.

=========== ==========================================
Site net    M9 pin centres, in x from the site centre
=========== ==========================================
``VDD``     -1.5625 um and +4.6875 um
``VSS``     -4.6875 um and +1.5625 um
=========== ==========================================

IR drop and power
-----------------

Static drop is limited to 3% of the supply at 1.25 times the power-virus power. Since static drop is linear in current, this is 2.4% at the virus power, which is shared between the levels as follows.

============ ============================= ==================================================
Level        Drop at the virus power       Path
============ ============================= ==================================================
``ntd_lane`` 0.8% of the supply            from the lane's M6 supply pins to its cells
``ntd_top``  1.6% of the supply            from the bumps to the lane supply pins and the top's cells
============ ============================= ==================================================

The virus power is that of the bench's power-virus workload. The top's analysis applies the power of each lane, taken from the lane's sign-off run, at the lane's M6 supply pins. The SRAM models carry no power. Each ``fakeram7_256x256`` bank is counted at 6 mW and each ``fakeram7_64x256`` weight memory at 3 mW.

Scan
----

Scan is mux-D with ``SDFH`` flip-flops, swapped in after floorplan and stitched by location after placement. The 19 chains share ``scan_en``, and no chain crosses a clock domain or a level.

=========== ============= ==============================================================
Chains      Clock         Flip-flops
=========== ============= ==============================================================
0 to 15     ``clk``       the lanes, chain ``j`` of ``u_lane<i>`` being chain ``4 i + j``
16, 17      ``clk``       the core domain of the top
18          ``cfg_clk``   the register-port domain of the top
=========== ============= ==============================================================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, through a buffer beside each pin. Within a domain the flip-flops are taken in a serpentine over horizontal strips 10.8 um high, and the sequence is cut into chains of equal length. Each chain then begins at its flip-flop nearest ``scan_in[n]`` and ends at its flip-flop nearest ``scan_out[n]``. The cut may move by one flip-flop, because a synchronizer's first stage is kept directly ahead of its second stage and no chain ends on it. ``SDFH`` has only an inverted output, so each stage inverts and a chain of odd length delivers the complement of its input. Shift and capture are timed in the ``shift`` mode.

Hand-off views
--------------

The hand-off holds the following views of each level, ``ntd_lane`` and ``ntd_top``. The lane views are the ones the top was signed off with, and the top's views were written with them. The top's GDS includes the layout of the lanes.

============ ===================================================================================
View         Corner, mode and origin
============ ===================================================================================
GDS          final layout, for the top after its ECO stage
LEF          abstract of the final layout
Liberty      slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and typical (TT, 0.7 V, 25 C), each from the final layout with its extracted parasitics and propagated clocks, one corner per session
Verilog      final netlist
SPEF         one for each extraction corner of the sign-off run, SS, TT and FF
SDC          one for each mode, ``func`` and ``shift``, as timed by the sign-off run at SS
IR report    summary of the sign-off static drop run on ``VDD`` and on ``VSS``
============ ===================================================================================

The Liberty arcs were written without a driving cell on the inputs, and the delay of the chip's driver adds to them. Their setup and hold constraints at the inputs are single values. Setup is taken with an input slew of 320 ps, the kit's limit, and hold with an ideal slew, so each input pin carries ``max_transition`` at 320 ps, which the driving net must meet, and within it the setup value is the worst case.

Estimates and open items
------------------------

- The SRAM timing views are typical only. At all corners their arcs are derated by 10% both ways and their setup and hold checks made 10% longer.
- The SRAM power is the estimate given in section IR drop and power, not a characterized figure.
- The block has no clock gates. Each enable is a multiplexer ahead of its flip-flop, and every flip-flop is clocked in every cycle, so the clock tree draws its full power whether the block is busy or idle.
- The sign-off status of both levels and the measured figures, among them slack, static drop and clock insertion, are given in the project README, section Targets and results.
