Top drop, grid probes
=====================

These probes were made to find where the top's static drop comes from before any IR fix is designed. Each built the top's grid on the floorplan of run ``top-base`` with a variant of ``flow/ntd_top/pdn.tcl`` and solved it with OpenROAD's ``analyze_power_grid``, fed at the bump pins, with only the four lanes (1.25 times their 50.65 mW each) and the eight banks (1.25 times 6 mW) drawing current. The top's own cells were left out, so the figures isolate the lanes' share. They are flow estimates, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Probe
     - Grid change
     - VDD drop at 1.25 times
   * - ``top-ir-p0``
     - none
     - 4.59%
   * - ``top-ir-p2``
     - one extra M7 pair over each lane's centre
     - 4.77%
   * - ``top-ir-p1``
     - M5 straps every 2.7 um and M7 straps every 5.4 um
     - 3.55%
   * - ``top-ir-p3``
     - M5 every 2.7 um, and M7 every 2.7 um over the lanes only
     - 3.46%

In every probe the worst point is a lane's own terminal, which the solver places at the lane's centre (``u_lane3`` at 551.556, 72.334 um), 10 to 15 mV below the top's cells beside the lane. More M7 over the lanes lowered it only a little (p3 against p1), so most of the lane's share is not in the M6 to M7 vias that land on its pins. The top's own cells in the west column are the other hot spot: the flow's final report of ``top-base`` shows up to 36 mV there on its default activity. No grid change has been made yet. The next step is to find how the solver joins a hardened lane's current to the grid, and to strengthen the grid over the west column.
