Lane input budgets and clock pins
=================================

Run ``lane-fill-eco-signoff-2`` left the lane open on setup at SS (-14.7 ps behind ``bank_grant[5]``) and on one clock pin at 60.108 ps at TT, and the top's fill bus to ``u_lane3`` missed setup by 76.1 ps against the lane's timing view. All three were traced on the routed databases before this run.

Causes
------

Input hold buffers. The lane's budgets gave every input a minimum delay of 0 from the lane's mean clock edge, so the flow's hold repair after the tree and the ECO's hold repair padded the job, bank and fill inputs with chains of hold buffers. On ``bank_grant[5]`` the ECO's buffer (43.6 ps) sat ahead of the grant logic, and on ``wfill_data`` the padding gave the lane's view about 75 ps of setup, which the top's fill bus then had to beat. A flat probe of ``top-r4c`` with the lane of ``lane-fill-eco`` (the arrival at the first cell inside each lane, against that lane's mean clock arrival) read the top's delivery:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Earliest at FF (ps)
     - Latest at SS (ps)
   * - ``job_data``, ``job_valid``, ``result_ready``
     - 21.7
     - 233.0
   * - ``bank_grant``, ``entry_*``
     - 11.2
     - 644.9
   * - ``wfill_*``
     - 51.6
     - 756.2

The job, bank and fill inputs now have a minimum delay of 40 ps, so the lane's repair leaves the hold that its view asks beyond that to the top. With every hold buffer taken off those inputs (1,331 buffers) and the 40 ps minimum, a trial on the lane's database read hold at FF +3.21 ps on the placement estimate, so none of them was needed by the lane itself.

Job budget. The job bus comes from the dispatcher copy in the channel beside each lane and reached the lanes by 233.0 ps at SS, so its input budget is 500 ps where the bank and fill buses keep 600 ps. The bank entries and the fill word reached ``u_lane3`` later than their 600 ps; on those inputs the lane's own sign-off is optimistic and the top's sign-off, through the lane's view, judges the whole path.

Clock pin. ``u_threshold/hidden_bias[229]`` stood 46 um from its leaf buffer ``clkbuf_leaf_250_clk``, whose other ten sinks lie within 8 um of it, and read 65.1 ps at SS where every other clock pin of the lane read at most 31 ps. The ECO now moves each register clock pin over 58 ps at SS to the nearest leaf net of the same tree whose pins are all under the limit, then extracts again before its repair. Hold is repaired at TT as well as at SS and FF.

Run
---

Run ``lane-input-eco`` is the ECO stage on the routed lane of ``lane-fill`` with these changes, on 8 threads. It moved the one clock pin (66.8 ps at SS on the routed lane) to ``clknet_leaf_249_clk``, then inserted 29 slew buffers in 17 nets, 73 setup buffers and 85 hold buffers (155 in ``lane-fill-eco``), and stood at -1.68 ps of setup and +15.0 ps of hold on the placement estimate for the changed nets. Detailed routing from the guides took 31 minutes 37 seconds at a peak of 25.5 GB, with no other route beside it, and ended with no marker. Its final report, with the job budget still at 600 ps, read setup at SS -5.93 ps from ``job_valid`` to ``u_fetch/beat_level[2][29]``, a path of 242 ps behind the port's budget.

The sign-off run ``lane-input-eco-signoff``, with the job budget at 500 ps, read::

    FAIL  slack        36 of 37 items passed, 501 s
            fail pending/setup/func/SS: nothing fails under the pending row ntd_lane:slack:setup/func/SS: remove the row
    FAIL  clocks       10 of 11 items passed, 1070 s
            fail pending/slew/*/TT: nothing fails under the pending row ntd_lane:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL ntd_lane (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Both rows were removed from signoff/pending, and the same database was signed off again with ``--record`` (``lane-input-eco-signoff-2``)::

    SIGNOFF PASS ntd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-fill-eco-signoff``
     - ``lane-input-eco-signoff-2``
   * - setup WNS, func, SS / TT / FF (ps)
     - -14.7 / +54.4 / +78.6
     - +1.8 / +54.4 / +79.6
   * - hold WNS, func, SS / TT / FF (ps)
     - +37.9 / +23.6 / +11.6
     - +37.7 / +23.3 / +12.0
   * - setup WNS, shift, SS (ps)
     - +5,357
     - +5,368
   * - worst clock pin slew at TT (ps)
     - 60.108
     - 26.15
   * - port registers from the mean, SS (ps)
     -
     - 20.9 (at most 47.15)
   * - static drop at the virus power, worse rail
     - 0.42%
     - 0.42% (VSS; VDD 0.34%)
   * - cell area (um2)
     - 9,174
     - 9,171.6

The worst setup path at SS is ``entry_tag[10]`` to ``u_fetch/bank_port[5].even_entry[18]``, with 1.8 ps to spare; the worst hold is inside the fetch unit's scan chain at FF (+12.0 ps). The mutants check passes with one survivor, which earlier lane runs also kept and which is listed here for the first time::

    note: survivor 105 (control): rtl/ntd_lane_fetch.v:69: u_fetch.first_beat stuck at 1 as the condition of 'if (first_beat) begin', in the logic of u_fetch.texel_tag

With the condition stuck, the texel's slot and tag are taken from ``job_data`` in every cycle instead of at its first beat. The dispatcher copy of each lane changes ``job_data`` only with a beat for that lane, and every beat of a texel carries that texel's slot and tag, so the register holds the same value either way in every run the bench can make through the top's ports; no test of the bench kills it, and it stays listed.
