Top drop, grid probes
=====================

The sign-off run ``top-trunk-signoff`` read a static drop of 3.99% on VDD and 4.36% on VSS at the virus power, against the top's share of 1.6%. The worst node was ``u_lane3``'s own supply terminal at the lane's centre. These probes were made to find where that drop comes from before the grid was changed.

First probes on the floorplan
-----------------------------

The first probes built the top's grid on the floorplan of run ``top-base`` with variants of ``flow/ntd_top/pdn.tcl`` and solved it with OpenROAD's ``analyze_power_grid`` at the flow's own layer resistances, with only the lanes and banks drawing current (1.25 times their power). They read 4.59% for the grid as built, 4.77% with one extra M7 pair over each lane's centre, 3.55% with M5 every 2.7 um and M7 every 5.4 um, and 3.46% with M7 every 2.7 um over the lanes. More M7 over the lanes lowered the lanes' drop only a little, so these probes did not find the cause.

Probes on the sign-off layout
-----------------------------

The later probes rerun sign-off's own drop script (``build/signoff/ntd_top/ir/VDD.tcl`` and ``VSS.tcl`` of run ``top-trunk-signoff``) on its exported layout, with its layer resistances, its per-instance power from the virus run and its feed points, changing one thing at a time. The unchanged script reproduces the sign-off figure exactly (3.99% on VDD). Where a layer is called ideal, its sheet and via resistances were set to 1e-4 ohm. The figures are the worst node of the net; the lane column is the worst of the four lanes' terminals, the top column the worst of the top's own cells.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - VDD worst
     - Lanes
     - Top cells
   * - base
     - none
     - 3.99%
     - 3.99%
     - 2.29%
   * - mesh0
     - M8, M9, V7 to V9 ideal
     - 1.42%
     - 1.42%
     - 1.11%
   * - m8zero
     - M8, V7, V8 ideal
     - 1.55%
     - 1.55%
     - 1.29%
   * - m9zero
     - M9, V9 ideal
     - 2.17%
     - 2.17%
     - 1.36%
   * - m7zero
     - M7, V6 ideal
     - 2.29%
     - 2.29%
     - 1.70%
   * - m6zero
     - M6 ideal (the lanes' pins and the top's straps)
     - 1.72%
     - 0.88%
     - 1.72%
   * - low0
     - M1 to M5 and their vias ideal
     - 3.84%
     - 3.84%
     - 0.62%
   * - nolane
     - lanes draw no current
     - 1.33%
     - 0.13%
     - 1.33%

Every layer from M6 to M9 carries a large share, and the mesh the largest. M8 and M9 were 1.6 um straps every 12.5 um of each net, 13% of each layer, on sheets of 0.401 ohm. The worst top cells lie in the channel between ``u_lane1`` and ``u_lane2`` and in the strip above it, where the placement packs the bus repeaters. There the channel's cells read 1.99% in the base probe and 0.62% with M1 to M5 ideal, so most of their own drop lies below M6, in rails that ran up to 2.7 um from a via stack.

The lane terminal
-----------------

The solver joins an instance's current to each of its pin shapes at the shape's centre. In the voltage and current files of the base probe, the M6 current of every lane pin runs along the pin to a node at the lane's centre line (``M6,548.6960,...`` to ``M6,551.5560,...``), so the whole lane current is drawn there. Each lane pin is one 0.288 um strap across the lane, about 90 ohm from end to centre. The lane itself draws its current from these straps through its M5 straps every 5.4 um (every 2.7 um west of the SRAMs), and its own sign-off feeds its grid over the whole of each pin.

Laying 5.4 um pieces over each lane pin, with the metal unchanged, gave the solver one node a piece:

.. list-table::
   :header-rows: 1

   * - Probe
     - Grid
     - Lane pins
     - VDD
     - VSS
   * - base
     - as built
     - whole straps
     - 3.99%
     - 4.36%
   * - split
     - as built
     - 12 pieces each
     - 2.18%
     - not run
   * - s26
     - as built
     - 5.4 um pieces
     - 1.97%
     - 2.30%
   * - s26pD
     - resistances of the planned grid
     - 5.4 um pieces
     - 1.40%
     - 1.57%
   * - noseg
     - planned grid, built by pdngen
     - whole straps
     - 1.38%
     - 1.88%
   * - newgrid
     - planned grid, built by pdngen
     - 5.4 um pieces
     - 0.75%
     - 0.77%

Probes ``noseg`` and ``newgrid`` removed the routed top's supply wires and pins, rebuilt the grid with the changed ``pdn.tcl`` and ``pdn_post.tcl`` on the same placement and currents, and solved it as sign-off does. With the pieces, the worst node moves from the lane terminals (0.28% and 0.22%) to the top's cells beside the middle channel (``place19206`` at 327.0, 143.1 um).

The fix
-------

The grid was changed in ``flow/ntd_top/pdn.tcl`` and ``pdn_post.tcl``:

- M8 and M9 straps at 2.0 um, the widest that the rules allow (``M8.W.5``, ``M9.W.5``), alternating every 3.125 um, so each net covers 32% of each layer. Two straps of each bump's net lie whole under its 16 um pad, and the bump's supply pin covers both.
- M7 straps every 5.4 um of each net, at the widest width in the layer's width table (0.544 um).
- The top's M5 pairs every 2.7 um.
- The lane's M6 supply pins in the top's database carry 5.4 um pieces over each strap (1,352 pieces), so that the drop analysis draws the lanes' current where their M5 straps take it. The lane's own abstract and layout are unchanged.

The routed result of the changed grid is recorded with run ``top-r2``. What remains unchecked is the current density in the new vias, which no check of the kit limits (the technology LEF has no DCCURRENTDENSITY).
