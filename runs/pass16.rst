Release run pass-16: make signoff of dd422df from an empty build
================================================================

Pass-16 is ``make signoff`` in a clean checkout of commit ``dd422df`` with an empty build folder (a link to a new folder outside the checkout).
It started at 04:32:52 UTC on 2026-12-26 and ended at 07:19:18 UTC: 9,986 s (2 h 46 min), exit status 0, against 6.5 h.
Verdict: SIGNOFF OPEN. 29 checks pass; routing is open on its top_layer item alone, under the pending tool row cric:routing:top_layer. The design is not signed off.
The own checks and the hand-off views pass.

Load beside the run
-------------------

* From global placement to the end of fill, probes and trials ran beside it on 4 of the 15 cores (probe-16a, trial-16b, trial-16c, the ``make ci`` run of ``f983b38``, and from 05:39 UTC the place to route stages of main's flow).
* That last trial was held (SIGSTOP) from the end of fill, at 06:28 UTC, until the sign-off run's rtl check had ended, at 06:54 UTC. The final extraction and the sign-off run up to its rtl check ran alone.
* The machine is a new host of the same kind as pass-15's: every stage took 0.49 to 0.70 of pass-15's time (synthesis, single-threaded, 0.51).

Stage wall times
----------------

From the build's ``flow/stage_times.csv`` (``runs/pass16/stage_times.csv``).

.. list-table::
   :header-rows: 1

   * - stage
     - start, UTC
     - wall time (s)
     - pass-15 (s)
   * - 1_synth
     - 04:32:55
     - 75
     - 148
   * - 2_floorplan
     - 04:34:11
     - 43
     - 88
   * - 3_1_global_place
     - 04:34:57
     - 388
     - 710
   * - 3_place
     - 04:41:27
     - 184
     - 333
   * - 4_1_scan
     - 04:44:35
     - 7
     - 10
   * - 4_1_tree
     - 04:44:43
     - 43
     - 69
   * - 4_2_balance
     - 04:45:27
     - 122
     - 207
   * - 4_cts
     - 04:47:30
     - 85
     - 146
   * - 5_1_grt
     - 04:48:56
     - 334
     - 614
   * - 5_2_route
     - 04:54:31
     - 1,072
     - 1,687
   * - route_parasitics
     - 05:12:25
     - 193
     - 322
   * - 5_3_eco
     - 05:15:40
     - 999
     - 1,610
   * - eco_parasitics
     - 05:32:21
     - 185
     - 312
   * - 5_4_eco
     - 05:35:28
     - 1,674
     - 2,788
   * - hold_parasitics
     - 06:03:24
     - 198
     - 329
   * - 5_5_hold
     - 06:06:44
     - 709
     - 1,102
   * - 6_final
     - 06:18:35
     - 67
     - 98
   * - 6_1_merge
     - 06:19:55
     - 12
     - 20
   * - 6_2_seal_ring
     - 06:20:08
     - 18
     - 34
   * - 6_3_fill
     - 06:20:28
     - 452
     - 765
   * - final_parasitics
     - 06:28:07
     - 188
     - -
   * - clock_final_slow_1p08V_125C
     - 06:54:48
     - 25
     - -
   * - clock_final_typ_1p20V_25C
     - 06:55:08
     - 27
     - -
   * - clock_final_fast_1p32V_m40C
     - 06:55:13
     - 26
     - -
   * - own-check clock_final
     - 06:54:42
     - 57
     - -
   * - own-check flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt
     - 06:55:39
     - 91
     - -
   * - own-check gated-flops GATED_NETLIST=build/flow/6_final.v
     - 06:57:10
     - 3
     - -
   * - own-check def-layers LAYERS_DEF=build/flow/6_final.def
     - 06:57:13
     - 8
     - -
   * - own-check utilisation UTILISATION_ODB=build/flow/6_final.odb
     - 06:57:21
     - 4
     - -
   * - own-check bank-enable
     - 06:57:25
     - 16
     - -
   * - own-check -j 3 power-runs
     - 06:57:41
     - 554
     - -
   * - own-check power-ratio
     - 07:06:55
     - 5
     - -
   * - own-check ir-map
     - 07:07:00
     - 3
     - -
   * - own-check pin-check PIN_DEF=build/flow/6_final.def
     - 07:07:03
     - 3
     - -
   * - signoff_record
     - 06:31:22
     - 2,876
     - -

* Start to the end of the final extraction: 7,048 s. Sign-off run: 2,876 s (pass-14: 4,453 s). Own checks and views: 06:54:42 to about 07:19 UTC, beside the sign-off run's later checks.

Layout against pass-14
----------------------

* ``6_final.gds`` md5 ``2fe2a5550ebf1a8477c00b124d42e17f``, the same as pass-15's, whose databases were byte-identical to pass-14's.
* The hold stage report, the clock reports at the three corners, the power ratios, the IR map and sign-off's worst setup and hold paths are the same as pass-14's, apart from their header lines. Sign-off's recorded figures (``runs/signoff.csv``) are unchanged.
* So pass-14's layout picture (``runs/pass14/final.png``), IR map (``runs/pass14/ir_map.png``) and DRC extra verdict (PASS 3 of 3 on the same GDS bytes, ``runs/pass14/drc_extra.txt``) stand for pass-16. ``make drc-extra`` was not run again.

Sign-off
--------

``runs/pass16/signoff_run.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 57 of 57: setup func slow +0.0302 ns; hold fast +0.0233 ns (func, shift, capture)
   * - rtl
     - 7 of 7, 1,376 s into the run, alone
   * - drc, lvs
     - 3 of 3, 24 of 24
   * - routing
     - OPEN, 5 of 6: top_layer counts the 38 bond pads' TopMetal2 pins (pending tool row; tried again in this run)
   * - all others
     - PASS; not applicable: frozen, rebuilt, levels, record

Own checks
----------

``runs/pass16/own_checks.rpt``, ``power_ratio.rpt``, ``clock_final_*.rpt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, sign-off's extraction
     - slow 3.499 / 0.450 ns, typical 2.283 / 0.331 ns, fast 1.577 / 0.255 ns: PASS
   * - utilisation
     - 51.9% (48.0% placed): PASS
   * - DEF layers
     - 119,461 signal nets, none above Metal5: PASS
   * - flush
     - four chains of 2,242 flops: PASS
   * - gated flops
     - 98.9% of 8,981: PASS
   * - bank enables
     - PASS
   * - power ratios
     - idle 7.0%, two stations 26.9% of 50.169 mW: PASS
   * - pin check
     - 59 pads: PASS
   * - Liberty views
     - PASS
