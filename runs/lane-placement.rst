Lane placement
==============

Run ``lane-ci`` took ``ntd_lane`` from synthesis through detailed placement in 11.5 minutes on 8 threads, with both corners loaded, scan flip-flops swapped in after floorplan, 5% derates on cells and nets and 10% on the SRAMs.

Floorplan
---------

The side follows from the synthesized area: 6,947 um2 of cells, 7,325 um2 once the 5,189 flip-flops of that netlist are scan flip-flops, and 8,644 um2 with 18% more for the clock tree, repair and hold buffers. At 54% that needs 16,007 um2 of free core, and the SRAM stack with its halos takes 3,393 um2, so the core is 19,400 um2 and the lane 141.48 um a side with its margins. The two weight SRAMs stand on the east edge, pins west. Six M6 bands of 7.87 um, 123 tracks each, hold 33.4% of the M6 tracks. An earlier floorplan had three bands of 15.7 um, and the power-grid estimate then read 1.0% of drop over the array, because the M5 spans between M6 straps were long. Narrow bands and an extra set of M5 straps west of the SRAM pin edge brought that estimate to 0.38%. These drop figures are flow estimates at a switching activity of 0.3, not sign-off figures.

Timing
------

::

    setup at slow
    worst slack max -1.07
    tns max -2.08

Before repair, global placement read -66.5 ps and -33.8 ns. The worst paths ran from ``u_threshold/first_check`` (a fanout of about 130) through the bias select, a 19-bit subtract and the clamp into the hidden-activation registers, and from the fetch registers through the fraction multiplexer into the interpolator's multiply-add. Repair left two interpolator endpoints at -1.07 ps and one lane output at -0.22 ps. Hold at FF with ideal clocks was -1.85 ps on input paths, to be repaired with the clock tree. SLVT was 0.3% of the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement (taps included)
     - 59,874
   * - cell area, taps excluded
     - 7,511 um2
   * - utilization as the specification defines it
     - 46.9%
   * - setup WNS and TNS at SS
     - -1.07 ps, -2.08 ps
   * - hold WNS at FF, ideal clocks
     - -1.85 ps

Not done in this run: the clock tree, chain stitching (one tie cell still drives every scan input, a capacitance violation until the chains are stitched), hold repair and routing.
