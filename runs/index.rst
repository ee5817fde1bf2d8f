Runs
====

Each row is one run of the flow that decided something. Slack is in ps at the SS corner for setup and at the FF corner for hold, on the timing that the stage reports (ideal clocks before the clock tree, extracted parasitics at the final stage). Overflow and DRC count are blank for stages that have no global or detailed route. Cell area excludes taps, fill and macros. Figures come from the flow's own reports of the run named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane-trial
     - ``ntd_lane``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,020
     - :doc:`lane-trial-synthesis`
   * - lane-ci
     - ``ntd_lane``
     - detailed placement
     - -1.07
     - -2.08
     - -1.85
     - 
     - 
     - 7,511
     - :doc:`lane-placement`
   * - top-placeholder
     - ``ntd_top``
     - detailed placement, placeholder lane
     - +32.7
     - 0
     - -20.3
     - 
     - 
     - 2,577
     - :doc:`top-placement`
   * - top-ci-lane
     - ``ntd_top``
     - detailed placement, placed lane views
     - -1.70
     - -1.70
     - -12.3
     - 
     - 
     - 
     - :doc:`top-placement`
   * - lane-cts-1
     - ``ntd_lane``
     - clock tree, stopped in repair
     - -163.3
     - -114,770
     - 
     - 
     - 
     - 
     - :doc:`lane-clock-tree`
   * - lane-cts-2
     - ``ntd_lane``
     - detailed route, stopped
     - -70.6
     - -1,725
     - +14.6
     - 
     - 
     - 
     - :doc:`lane-clock-tree`
   * - lane-cts-3
     - ``ntd_lane``
     - detailed route, stopped
     - -22.1
     - -4,958
     - +14.4
     - 0
     - 
     - 
     - :doc:`lane-clock-tree`
   * - lane-base
     - ``ntd_lane``
     - GDS
     - -15.93
     - -433.4
     - +8.54
     - 0
     - 3
     - 9,071
     - :doc:`lane-route`
   * - lane-signoff
     - ``ntd_lane``
     - sign-off of lane-base
     - -15.9
     - -428.9
     - +10.3
     - 
     - 3
     - 9,008
     - :doc:`lane-signoff`
   * - lane-eco
     - ``ntd_lane``
     - ECO, failed in detailed routing
     - 
     - 
     - 
     - 
     - 274
     - 
     - :doc:`lane-route`
   * - top-base
     - ``ntd_top``
     - GDS
     - -904.3
     - -155,696
     - -135.6
     - 0
     - 0
     - 3,649
     - :doc:`top-route`
   * - bench-latency
     - RTL
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`bench-latency`
   * - mutants-tracker
     - RTL
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants-slot-tracker`
