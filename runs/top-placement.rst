Top placement
=============

The top was first placed against a placeholder lane of the planned 112 um, and then, in run ``top-ci-lane``, against the abstract and timing views written from the placed lane of run ``lane-ci``. Those views are estimates: the lane is placed, not routed, and its clocks are ideal.

The outline follows the real lane side. Four lanes of 141.48 um with three channels of 10 um and a west column of 25.06 um give a die of 623.70 x 311.85 um, still 2:1. The banks stand 30 um above the lanes in mirrored pairs around a 35 um channel over each lane. Because the width sets the die, a strip of about 54 um above the banks holds no macro.

::

    setup at slow
    worst slack max -1.70
    tns max -1.70

.. list-table::
   :header-rows: 1

   * - Figure
     - Placeholder lane
     - Placed lane views
   * - die
     - 507.06 x 253.53 um
     - 623.70 x 311.85 um
   * - setup WNS and TNS at SS
     - +32.7 ps, 0
     - -1.70 ps, -1.70 ps
   * - hold WNS and TNS at FF, ideal clocks
     - -20.3 ps, -317.6 ps
     - -12.3 ps, -56.5 ps
   * - top's own cells after placement, taps excluded
     - 19,969
     - 

The worst setup path runs from the merge unit's lane select, which one register drives to all 72 texel bits through a buffer chain and two long wires, to ``tex_data[27]``. The next runs from the fill pin register in the north-west corner to ``u_lane3``'s weight-fill pins, about 500 um in one cycle (+3.74 ps). Both are RTL causes: the select register wants copies near the output pins, and the weight-fill path wants a register stage in the routing strip. Hold misses are on five write-data pins of ``g_bank[0]`` and are left to the hold repair after the clock tree. A global route of the placeholder placement, outside the flow, had no overflow but read -122.7 ps with routing parasitics, on the result buses of the far lanes.
