Lane sign-off
=============

The first complete ``signoff run signoff/ntd_lane.toml`` ran on the database, GDS and netlist of run ``lane-base`` (commit ``f3a59ba``), on 3 threads, in 79 minutes::

    SIGNOFF FAIL ntd_lane (not signed off): 23 passed; failed: structure, routing, slack, sdc, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Functional checks passed on the final netlist: equivalence with the synthesized netlist and with the RTL, gate-level simulation of every bench run, coverage, mutants and crossings. LVS passed as far as the kit allows (metal and vias traced to the cells' pins, no device extraction), and DRC passed on 45 of the die's 225 windows, with the markers of the 13 rules that stock blocks also break left unjudged.

Failures
--------

.. list-table::
   :header-rows: 1

   * - Check
     - What the tool reported
     - Cause and action
   * - slack
     - ``setup/func/SS: -0.015926 ns``, 89 of 10,974 endpoints, 0.4289 ns in all
     - The threshold unit's bias select and clamp after extraction. The ECO that repairs it did not finish (lane to GDS). Listed as pending.
   * - routing
     - two M4 shorts and one M4 spacing marker at 107.2 um, 11.6 and 82.5 um
     - Two SRAM output pins. Listed as pending.
   * - structure
     - eight unread inputs ``entry_tag[odd]``
     - The lane reads only the low bit of each bank's beat, because a bank returns its entries in order. Listed under ``[[allow]]`` with that reason after the run.
   * - sdc
     - ``scan_in`` had no input budget in ``func``
     - Added to the lane's input budget of 600 ps after the run.
   * - record
     - ``runs/signoff.csv`` has no row for the lane
     - The run was made without ``--record``. Listed as pending.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - -15.9 / +50.4 / +78.0 ps
   * - hold slack, func, FF / TT / SS
     - +10.3 / +21.3 / +34.2 ps
   * - setup slack, shift, SS
     - +5.35 ns
   * - clock latency, skew, port-register skew (SS)
     - 169 ps, 22.5 ps, 15.5 ps
   * - clock-pin slew (typical)
     - 21.5 ps
   * - power on the workload, typical
     - 50.6 mW (clock 6.7, SRAM 12.6, leakage 0.33)
   * - static IR drop at that power
     - 2.15 mV, 0.31% (limit 0.8%)
   * - placed cells, cell area
     - 75,029, 9,008 um2
   * - wire length
     - 383,674 um

The project's own clock check read, on the same database with the run's SS extraction in ``func``: registers 173.7 to 197.2 ps after the lane's clock pin, SRAM clock pins at 193.1 ps, skew 23.5 ps against 80, and the 1,659 registers on port paths within 14.6 ps of the mean against 40. The scan shift simulation flushed all four chains of the final netlist. The own floorplan check read 56.6% utilization against its window of 52% to 56%, and 2.0% SLVT.

Recorded run
------------

After the rows for ``structure`` and ``sdc`` were mended, ``signoff run signoff/ntd_lane.toml -j3 --record`` ran again in full on the same layout (run ``lane-signoff-2``). Its first attempt read FAIL only because the pending row for the missing record no longer matched a failure, and that row was removed. The second attempt, in 50 minutes, gave::

    SIGNOFF OPEN ntd_lane (not signed off): 25 passed; open: routing, slack;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those in the table above, and they stand in ``runs/signoff.csv``.
