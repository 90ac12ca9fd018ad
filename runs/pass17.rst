Run pass-17: make signoff of the resampler and scan_en repair, from an empty build
==================================================================================

Pass-17 is ``make signoff`` in a clean checkout (``/work/p17``) with an empty build folder.
It started at 16:46:41 UTC on 2026-12-26 at commit ``77b0c7b``: the resampler repair (``94f6754``), ``scan_en`` timed in capture mode with its PB-5 input delays and freed with them in the repair stages, and the final stage without per-mode SDC files.
Its stage inputs up to the hold stage are those of every later commit of this session (their content stamps did not change), so its databases up to ``5_5_hold.odb`` serve run pass-18.

Course of the run
-----------------

* 16:46:41 to 18:56:12 UTC: synthesis to the hold stage at ``77b0c7b``.
* A trial build of the same stage inputs (``4_cts.odb`` byte-identical) gave probe-22a (``scan_en`` in capture mode, ``runs/probe22a.rst``).
* Sign-off's clock check on ECO round 1's database (``--only clocks -D database=5_3_eco``, 557 s): FAIL 15 of 18, clock-pin slew 232.17 ps at the typical corner at ``u_core.u_engine.bus_addr[17]_reg/CLK``, against 150 ps; 1 of 9,113 pins over. That register sits 1,116.8 um from the driver of its leaf net from the clock tree stage on (the next farthest register clock pins are 747 um and less).
* The hold stage (``runs/pass17/hold_stage.rpt``) read func setup -0.021 ns at the slow corner on sign-off's extraction of ECO round 2's database (``gen_station[2].u_sta_timer.rs_req_reg/D``), where ECO round 2 had read +0.001 ns on its estimates; it repairs hold only (fast +0.042 to +0.051 ns, 2 hold buffers).
* 18:56 to 19:03 UTC: the make was stopped after the hold stage; final, merge and seal ring of ``77b0c7b`` had run and were discarded. A clock leaf stage (``ff09b45``) ran for 2 min and was stopped.
* 19:04:06 UTC: ``make signoff`` continued in the same checkout and build at ``8c88995``, from the new final ECO stage (clock leaf repeater, setup sizing with a 0.05 ns margin, hold repair; ``runs/pass17/final_eco.rpt``), then final, GDS, final extraction and the sign-off run with the own checks and views.

Stage wall times
----------------

``runs/pass17/stage_times.csv`` (the rows of the discarded 6_final, 6_1_merge and 6_2_seal_ring of 18:56 to 18:58 UTC are in it).
Synthesis to the end of the hold stage: 7,768 s. Final ECO stage 1,412 s; final, merge, seal ring, fill and final extraction 838 s; sign-off run started at 19:41:55 UTC.
The machine is a new host of this kind: global placement took 661 s (pass-16: 388 s).

Final ECO stage (``8c88995``)
-----------------------------

* One register clock pin over 800 um: ``bus_addr[17]_reg/CLK``; repeater ``clock_leaf_0`` at 577.0 um from the driver and 533.6 um from the pin.
* Setup on its estimates: -0.021 ns before, +0.036 ns after 6 cells sized up. Hold fast +0.051 ns.
* Antennas: 1 net after the first route, 0 after one reroute. No register clock pin over 800 um after the stage.

Sign-off
--------

``runs/pass17/signoff_run.txt``; failing path ``runs/pass17/signoff_setup_func_slow.rpt``. The run ended at 21:08:53 UTC, exit status 2: SIGNOFF FAIL, 28 pass, failed slack, open routing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - FAIL, 56 of 57 (worst hold +0.0502 ns): setup func slow -0.000672 ns, ``u_core.u_clk_rst.sample_count[5]_reg/Q`` to ``u_core.gen_station[2].u_sta_timer.rs_req_reg/D``, 1 of 18,818 endpoints. The path keeps an ``sg13g2_nand4_1`` into 50.9 fF (0.94 ns slew) and an ``sg13g2_xnor2_1`` into 61.8 fF (0.82 ns slew), which the stage's sizing cannot improve.
   * - clocks
     - PASS 18 of 18 (the repeater took the slew miss away)
   * - sdc, constrained, exceptions
     - PASS 30 of 30, 26 of 26, 3 of 3, with ``scan_en`` timed in capture mode (port budget 0 to 10 ns)
   * - rtl
     - PASS 7 of 7, 2,015 s into the run, alone
   * - drc
     - PASS 3 of 3
   * - lvs
     - PASS 24 of 24 (4,852 s into the run, beside the own checks, the views and run pass-18's final ECO stage)
   * - routing
     - OPEN 5 of 6: top_layer counts the 38 bond pads' TopMetal2 pins (pending tool row; tried again in this run)
   * - bench, coverage, mutants, gatesim, equiv, power, ir, electrical, grid, macros, placement, parasitics, corners, crossings, structure, antenna, size, design, lock
     - PASS

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, sign-off's extraction (``runs/pass17/clock_final_*.rpt``)
     - slow 3.464 / 0.467 ns, typical 2.225 / 0.298 ns, fast 1.513 / 0.201 ns: PASS
   * - utilisation
     - 51.8% (47.9% placed): PASS
   * - DEF layers
     - 119,233 signal nets, none above Metal5: PASS
   * - flush, gated flops (98.9%, at most 2 gates), bank enables, pin check (59 pads), Liberty
     - PASS
   * - power ratios (``runs/pass17/power_ratio.rpt``)
     - idle 7.2% (3.571 of 49.652 mW), two stations 27.2% (13.481 mW): PASS

Verdict: FAIL on slack by 0.000672 ns at one endpoint. The final ECO stage was changed (``c1da2cd``: weak drivers buffered, setup estimates at 1.25 of nominal layer RC) and run again from its input in run pass-18.
