Run pass-18: the final ECO stage of c1da2cd on run pass-17's build, through sign-off
====================================================================================

Pass-18 is ``make signoff`` in a clean checkout of ``c1da2cd`` (``/work/p18``) whose build folder holds a copy of run pass-17's build up to the hold stage (``5_5_hold.odb``, the extractions and the content stamps; pass-17's final ECO, final, GDS and final extraction left out).
Pass-17 made those databases from an empty build at ``77b0c7b``; their stage inputs are unchanged at ``c1da2cd``, so make took them as they were and started at the final ECO stage.
It started at 20:15:17 UTC on 2026-12-26. It ended at 22:19:49 UTC, exit status 0: SIGNOFF OPEN, 29 checks pass, routing open on its top_layer item alone (pending tool row). The own checks and the views pass. Sign-off run 3,535 s.
For the first 53 minutes pass-17's sign-off run, own checks and views ran beside it.

Final ECO stage
---------------

``runs/pass18/final_eco.rpt``.

* Sign-off's extraction of ECO round 2's database: setup -0.021 ns, hold fast +0.051 ns.
* One register clock pin over 800 um (``bus_addr[17]_reg/CLK``): repeater ``clock_leaf_0``, 577.0 um from the driver, 533.6 um from the pin.
* Setup on the stage's estimates: +0.036 ns after sizing, +0.055 ns after 2 weak drivers buffered; hold fast +0.050 ns in test mode, +0.051 ns in func mode.
* 3 new cells, 7 resized; antennas 1 net after the first route, 0 after one reroute; no register clock pin over 800 um after the stage.
* Stage wall time 2,614 s (pass-17's at ``8c88995``: 1,412 s), beside pass-17's sign-off run.

Stage wall times
----------------

``runs/pass18/stage_times.csv`` (its first rows are pass-17's, copied with the build): 5_6_final_eco 2,614 s, 6_final 136 s, 6_1_merge 20 s, 6_2_seal_ring 31 s, 6_3_fill 811 s, final_parasitics 243 s; the sign-off run started at 21:20:45 UTC.

Sign-off
--------

``runs/pass18/signoff_run.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - PASS 57 of 57: setup func slow +0.0537 ns; hold +0.0502 ns (shift and capture, fast), func fast +0.0515 ns, typical +0.0699 ns, slow +0.1041 ns (sign-off's per-mode timing tables)
   * - clocks
     - PASS 18 of 18
   * - sdc, constrained, exceptions
     - PASS 30 of 30, 26 of 26, 3 of 3, with ``scan_en`` timed in capture mode
   * - rtl
     - PASS 7 of 7, 1,366 s into the run
   * - drc
     - PASS 3 of 3
   * - lvs
     - PASS 24 of 24 (3,318 s into the run)
   * - routing
     - OPEN 5 of 6: top_layer counts the 38 bond pads' TopMetal2 pins (pending tool row; tried again in this run)
   * - lock, design, bench, size, placement, structure, antenna, coverage, crossings, equiv, grid, electrical, parasitics, corners, macros, gatesim, power, ir, mutants
     - PASS

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, sign-off's extraction (``runs/pass18/clock_final_*.rpt``)
     - slow 3.464 / 0.467 ns, typical 2.225 / 0.298 ns, fast 1.513 / 0.201 ns: PASS
   * - utilisation
     - 51.8% (47.9% placed), 119,666 cells without fill, decap and tap: PASS
   * - DEF layers
     - 119,235 signal nets, none above Metal5: PASS
   * - flush, gated flops (98.9%, at most 2 gates), bank enables, pin check (59 pads), Liberty
     - PASS
   * - power ratios (``runs/pass18/power_ratio.rpt``)
     - idle 7.2% (3.571 of 49.652 mW), two stations 27.2% (13.482 mW): PASS
   * - ``scan_en`` in capture mode (probe-22a)
     - 9,101 endpoints; hold +0.288 ns fast, +0.543 ns typical, +1.044 ns slow; setup +32.7 ns or more
