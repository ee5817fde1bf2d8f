Lane fill register
==================

Run ``lane-grown-eco-signoff`` missed setup at SS by 18.5 ps on 36 endpoints, every one of them from ``wfill_valid``. The port budget delivers the fill valid 600 ps into the cycle, and it enabled all 263 bits of the fill register, so its buffer tree of fan-out took the rest of the cycle. The register is only read while ``fill_valid`` is set, which is the cycle after ``wfill_valid``, so the address and word are now taken in every cycle and ``wfill_valid`` drives two flip-flops. Sign-off's bench, mutant and coverage groups pass at both levels on the new RTL, and the latency and interval are unchanged.

Run ``lane-fill`` rebuilt the lane from synthesis with this change and with the scan chains' new ends (each chain begins at its flip-flop nearest ``scan_in`` and ends at its flip-flop nearest ``scan_out``). It ran on 8 threads in 68 minutes, with detailed routing in 36 minutes at a peak of 23.3 GB and no other route beside it, and ended with no marker. Its ECO stage, ``lane-fill-eco``, took setup at SS from -11.0 ps to +3.0 ps before routing (29 slew buffers, 71 setup buffers, 155 hold buffers), and its detailed route ended with no marker in 34 minutes at a peak of 27.9 GB.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Leading path
   * - ``lane-grown-eco-signoff``
     - -18.5
     - -278
     - ``wfill_valid`` to the fill register enables
   * - ``lane-fill`` (flow's final report)
     - -11.0
     - -58.9
     - ``u_threshold/hidden_bias`` to ``u_results/result_data``
   * - ``lane-fill-eco`` (flow's final report)
     - -13.1
     - -14.8
     - ``bank_grant[5]`` to ``u_fetch/bank_port[5].beat[1]``
   * - ``lane-fill-eco-signoff``
     - -14.7
     - -21.9 (9 of 10,980 endpoints)
     - ``bank_grant[5]`` to ``u_fetch/bank_port[5].beat[1]``

No fill path is among the failing paths. The sign-off run of the ECO database reads SIGNOFF FAIL::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.014723 ns (at least 0), bank_grant[5] to u_fetch/bank_port[5].beat[1]$_DFFE_PP_/D; 9 of 10980 endpoints miss, by 0.02185 ns in all
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 60.108 ps (at most 60), u_threshold/hidden_bias[229]$_DFFE_PP_/CLK; 1 of 5226 pins over

The new leader arrives on ``bank_grant``, which the port budget also delivers 600 ps into the cycle, and passes a hold buffer (43.6 ps) that the ECO's hold repair put on the input before the fetch unit's grant logic. One clock pin reads 0.1 ps over sign-off's 60 ps clock slew at TT. Both remain open; a second ECO pass was not run, because its detailed route (28 GB) could not run beside the top's.

Both misses were entered in signoff/pending, and the same database was signed off again (``lane-fill-eco-signoff-2``)::

    SIGNOFF OPEN ntd_lane (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The lane's figures were recorded in ``runs/signoff.csv`` by a run with ``--record`` on the same database. Utilization of the final layout is 54.6% (own check), and the drop at 1.25 times the virus power is 0.36% on VDD and 0.48% on VSS (own check, limit 1.0%).
