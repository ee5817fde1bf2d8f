Grown lane
==========

Run ``lane-grown`` rebuilt ``ntd_lane`` from synthesis on the outline that its first routed layout asked for, with three changes at their causes: the outline, the placement of the weight SRAMs against the M5 tracks, and the threshold unit's bias select. It also carries the sequencer change of the third review (case V1). It ran on 8 threads in 66 minutes, of which detailed routing took 35 minutes at a peak of 23.0 GB, with no other detailed route beside it.

Outline
-------

Run ``lane-base`` ended at 9,071 um2 of cells, 56.6% of its free core, against the 54% that the lane was sized for, because the enable multiplexers that replaced the clock gates came after the outline. The side is now derived from that cell area: 16,798 um2 of free core at 54%, 20,191 um2 of core with the SRAM stack and its halos, 144.72 um with margins and whole row pairs. The six M6 bands moved to odd twelfths of the new side with 126 tracks each (33.4%). The final layout stands at 54.5% (9,217 um2 of cells over 16,927 um2, own check), since the tree and its repair added 3,400 hold buffers against 1,100 in ``lane-base``.

SRAM pin access
---------------

Every route and reroute of ``lane-base`` left the same three markers::

    violation type: Short
        srcs: net:read_data0\[218\] inst:u_memory0/u_ram
        bbox = (107.1860, 11.6160) - (107.2190, 11.6400) on Layer M4
    violation type: Metal Spacing
        srcs: net:read_data0\[218\] net:VDD

The SRAM pins are 0.036 um stubs on M4 at the macro's west edge. The macro stood at x = 107.150 um, so the M5 tracks fell 2 nm west of the stubs (107.148) and 10 nm east of them (107.196). The routed database showed the two pins' nets leaving through a via on the east track, whose M4 enclosure lay over the macro's M4 blockage and next to the end of its VDD stripe, while every neighbouring pin left west on M4. The macro placement now moves each SRAM west until an M5 track runs through the middle of its stubs (x = 110.346 um in the grown lane, 44 nm from the core's edge). The route of ``lane-grown`` ended with no marker, and sign-off's routing check passes.

Threshold select
----------------

``lane-signoff-2`` missed setup at SS by 15.9 ps from ``u_threshold/first_check``: three buffers of fan-out (110 ps) ahead of the bias select, then the 19-bit subtraction and the clamp. The three biases are now subtracted side by side and the clamped value is selected last. A yosys equivalence of the old and new module proved every register and output. No threshold path is among the failing paths of the new run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - detailed placement
     - -2.10
     - -14.9
     - 
   * - after the tree and its repair
     - -14.2
     - -369
     - +15.0
   * - global route and its repair
     - -19.5
     - -1,060
     - +15.0
   * - final, extracted
     - -28.9
     - -795
     - 

Figures are the flow's own at SS for setup and FF for hold. The sign-off run of this database (``lane-grown-signoff``) read:

.. list-table::
   :header-rows: 1

   * - Check
     - ``lane-signoff-2``
     - ``lane-grown-signoff``
   * - setup, func, SS
     - -15.9 ps, 89 endpoints
     - -16.7 ps, 30 endpoints (TNS -218 ps), ``wfill_valid`` to ``fill_word``
   * - setup, func, TT and FF
     - +50.4, +78.0 ps
     - +44.3, +68.1 ps
   * - outputs, func, SS
     - met
     - -7.9 ps, 8 of 190 (``bank_req[5]``)
   * - hold, SS, TT and FF
     - +34.2, +21.3, +10.3 ps
     - +15.4, +13.5, +5.1 ps
   * - slew
     - met
     - 2 pins at 335 ps against 320 ps in an array column
   * - router markers
     - 3
     - 0
   * - static IR drop
     - 0.31%
     - 0.37%
   * - utilization (own check)
     - 56.6%
     - 54.5%

The new misses are at the port budgets: ``wfill_valid`` arrives 600 ps into the cycle and enables 256 fill registers, and the bank requests leave with 750 ps of the cycle for the top. They are left to the ECO stage on extracted parasitics, which now runs on every lane.

ECO stage
---------

Run ``lane-grown-eco`` is the ECO stage on a copy of ``lane-grown``: extraction of the routed lane, repair on the extracted parasitics with the placement estimate for changed nets, and a detailed route of every net from its guides. It took setup at SS from -13.0 to +13.4 ps and hold to +15.0 ps before routing (17 slew buffers, 71 setup buffers, 339 hold buffers), and its detailed route ended with no marker. It was paused for 33 minutes so that it did not route beside the top, and peaked at 23.5 GB. Its sign-off, ``lane-grown-eco-signoff``, reads SIGNOFF OPEN with only setup at SS open:

.. list-table::
   :header-rows: 1

   * - Check
     - ``lane-grown-signoff``
     - ``lane-grown-eco-signoff``
   * - setup, func, SS
     - -16.7 ps, 30 endpoints, TNS -218 ps
     - -18.5 ps, 36 endpoints, TNS -278 ps
   * - setup, func, TT and FF
     - +44.3, +68.1 ps
     - +38.7, +60.3 ps
   * - outputs, func, SS
     - -7.9 ps, 8 endpoints
     - met
   * - hold, SS, TT and FF
     - +15.4, +13.5, +5.1 ps
     - +37.4, +23.8, +11.4 ps
   * - slew
     - 2 pins over
     - met
   * - static IR drop, worst rail
     - 0.37%
     - 0.37%
   * - cell area
     - 9,153 um2
     - 9,192 um2
   * - utilization (own check)
     - 54.5%
     - 54.7%

The ECO lane is the lane's final database (``LANE_FINAL``), and ``make signoff`` runs the ECO stage on every rebuild. The remaining setup miss is one path class: ``wfill_valid`` reaches the lane 600 ps into the cycle, by the port budget, and enables 256 fill registers through a buffer of fan-out 110 and 157 ps of wire. The hold buffers that the FF corner asks for on the same inputs, whose minimum input delay is 0, add to it. The top's side of the same bus missed by 101.7 ps before its own ECO, so the fill bus is short of time on both sides of the boundary. A register stage for the fill bus at each lane, with the slot tracker counting the extra cycle, is the fix at the cause, and is not built yet.
