Hold stage on sign-off's extraction (pass-14)
=============================================

Pass-14 is ``make signoff`` in a clean checkout of commit ``e769b17``.
Its build continues pass-13's (``runs/pass13.rst``): every stage through ECO round 2 is unchanged by content stamp.
The new hold stage (``flow/hold_eco.tcl``, ``61a55bc``) repairs hold on sign-off's extraction of ECO round 2's database, in func mode and in the test-mode state of the ECO rounds (``test_mode`` set, ``scan_en`` free).
The sign-off run now runs alone, and the own checks and views after it (``22e0a70``).
The pending row cric:slack is removed (``e769b17``).

Stage history of the layout
---------------------------

.. list-table::
   :header-rows: 1

   * - stages
     - run, commit
   * - synthesis, floorplan, placement, scan, tree
     - pass-7, ``86d1297`` (same stage inputs by content stamp)
   * - balance, repair, global and detailed route, extraction
     - pass-9, ``fec35de``
   * - ECO rounds 1 and 2
     - pass-12, ``b3658f7``
   * - extraction of ECO round 2's database
     - by hand with the rule's command, 19:31 UTC, before the rule was committed (below)
   * - hold stage, final, merge, seal ring, fill, extraction
     - pass-14, ``make signoff`` started at ``61a55bc`` (stage inputs the same as at ``e769b17``)
   * - sign-off run, own checks, views
     - pass-14, ``make signoff`` of ``e769b17``

* The extraction of ECO round 2's database was run as ``signoff run signoff/cric.toml --only parasitics -D database=5_4_eco --out build/flow/hold_parasitics -j 4``, the command of the new rule (PASS, 3 of 3, 444 s). Its stamp was then written with the rule's content, so ``make`` did not run it again.
* ``make signoff`` was started at ``61a55bc`` at 20:10 UTC. It ran the hold stage, the final stage, merge, seal ring and fill, and was stopped by its process group at 20:50 UTC when it began the final extraction, because ``22e0a70`` had changed the target's order. ``make signoff`` of ``22e0a70`` ran the final extraction and its sign-off run; that run was stopped after its slack check had failed only on the stale pending row cric:slack. ``make signoff`` of ``e769b17`` then ran the sign-off run, the own checks and the views: exit status 0.

Hold stage
----------

``runs/pass14/hold_stage.rpt``; estimates on sign-off's SPEF for unchanged nets.

.. list-table::
   :header-rows: 1

   * - state
     - setup, slow
     - hold, fast
     - hold, typical
     - hold, slow
     - hold endpoints under 0.05 ns, fast
   * - func, sign-off's extraction
     - +0.030 ns
     - -0.032 ns
     - +0.061 ns
     - +0.087 ns
     - 19
   * - after hold repair, func and test mode
     - +0.030 ns
     - +0.050 ns
     - +0.061 ns
     - +0.087 ns
     - 0

* The repair kept 16 hold buffers (RSZ-0032's "Inserted 2 hold buffers" counts from the resizer's last restore; probe-15a, ``runs/probe15a.rst``); 16 cells were new or moved; 36 nets were routed again; detailed route ended with 0 violations and the antenna check with 0 nets.
* Stage wall time: 1,168 s (the trial pass-14a with a different report label: 1,302 s, same figures).
* One buffer, ``hold27155`` (``sg13g2_dlygate4sd3_1``), follows the ``scan_in[2]`` pad: that path reads +0.216 ns on the final layout (own report on sign-off's SPEF, ``runs/pass14/hold_scan_in2_fast.rpt``), against -0.032 ns in pass-13.
* Sign-off reads +0.023 ns at ``gen_station[2].u_bank.u_sram/A_DIN[37]`` (fast), where the stage counted no endpoint under its 0.05 ns margin after the repair, and pass-13's final layout read +0.03 ns. The stage's estimate there was about 0.027 ns high; no cell on that path changed. Cause, traced in probe-15a (``runs/probe15a.rst``): the repair inserted a buffer there and restored the netlist, which left a placement estimate of 55.81 fF on the flop's output net in place of the extracted 35.27 fF. An own session on the final database with sign-off's SPEF reads the same +0.0233 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - pass-13
     - pass-14
   * - hold stage
     - -
     - 1,168 s
   * - final stage, merge, seal ring, fill
     - 155 s, 23 s, 37 s, 1,030 s
     - 106 s, 22 s, 35 s, 1,024 s
   * - sign-off's extraction of the final database
     - 598 s
     - 515 s, parasitics PASS
   * - clock, slow: insertion, skew
     - 3.499 ns, 0.450 ns (PASS)
     - 3.499 ns, 0.450 ns (PASS)
   * - clock, typical: insertion, skew
     - 2.283 ns, 0.331 ns (PASS)
     - 2.283 ns, 0.331 ns (PASS)
   * - clock, fast: insertion, skew
     - 1.577 ns, 0.255 ns (PASS)
     - 1.577 ns, 0.255 ns (PASS)
   * - cells (no fill, decap, tap), cell area
     - 119,985, 1,759,640 um2
     - 120,002, 1,759,906 um2
   * - utilisation, final (placed)
     - 51.9% (48.0%)
     - 51.9% (48.0%), PASS
   * - DEF layers
     - 119,445 signal nets, none above Metal5
     - 119,461 signal nets, none above Metal5, PASS
   * - flush, gated flops, bank enables, pin check
     - PASS
     - PASS (four chains of 2,242 flops, 132 lockup latches; 8,886 of 8,981 flops gated, 98.9%)
   * - power, workload: total, cells, of which clock network, SRAM, pads
     - 67.649, 50.168, 17.517, 0.575, 16.906 mW
     - 67.649, 50.169, 17.517, 0.575, 16.906 mW
   * - standard-cell power ratios, idle and two
     - 7.0%, 26.9%
     - 7.0%, 26.9% (POWER RATIO PASS)
   * - static IR drop at full load, VDD and VSS
     - 5.46 mV (0.455%), 4.90 mV (0.408%)
     - 5.46 mV (0.455%), 4.90 mV (0.408%), ir PASS
   * - Liberty views, ``olink_dat[0]`` clock-to-output, slow, typical, fast
     - 12.167, 7.540, 5.112 ns
     - 12.167, 7.540, 5.112 ns, LIBERTY PASS

Excerpts in ``runs/pass14/``: clock reports, the hold stage's report, own checks, power ratios, IR map, final layout picture, the sign-off run's check lines, the worst setup path (func, slow) and the worst hold path (shift, fast) of sign-off's reports, the former failing path, stage times.

Stage wall times behind the final layout: pass-7's synthesis to the tree 2,016 s, pass-9's balance to extraction 5,191 s, pass-12's ECO rounds and extraction 5,237 s, the extraction of round 2's database 444 s, pass-14's hold stage to the final extraction 2,870 s; 15,758 s (4 h 23 min) in all.
Then the sign-off run 4,453 s and the own checks and views 1,359 s (22:30:40 to 22:53:19 UTC): 21,570 s (5 h 59 min) in all, not one uninterrupted run.

Sign-off run
------------

``make signoff-record`` (``signoff run signoff/cric.toml --record -j 8``), 21:16 to 22:30 UTC, 4,453 s, alone (``runs/pass14/signoff_run.txt``); the DRC extra run started at 21:55 UTC, after the rtl check had ended.
Verdict: SIGNOFF OPEN, 29 checks pass; open: routing, whose one failing item, top_layer, stands under the pending tool row cric:routing:top_layer. The design is not signed off.

* slack: 57 of 57. Setup in func at the slow corner +0.030 ns, on the clock gate enable of ``gen_station[5].u_bus_gate`` from ``u_clk_rst.frame_cycle[0]`` (``runs/pass14/signoff_setup_func_slow.rpt``). Hold at the fast corner +0.023 ns in func, shift and capture, ``gen_station[2].u_bank.sram_din[37]_reg`` to the SRAM's ``A_DIN[37]`` (``runs/pass14/signoff_hold_shift_fast.rpt``); typical +0.054 ns, slow +0.087 ns.
* rtl: 7 of 7 (303 of 29,359 compare points on 20,000 random cycles), beside the other sign-off checks only.
* drc 3 of 3, lvs 24 of 24, ir 2 of 2, gatesim 24 of 24, equiv 6 of 6, mutants 2 of 2, faults 2 of 2.
* record: 17 figures written to ``runs/signoff.csv``, not compared.
* routing: top_layer counts the 38 bond pads' TopMetal2 pins again (tool row, tried again with signoff 1.6d); the other five items pass. The own DEF layer check stands in: PASS.

DRC extra rules
---------------

``signoff run signoff/cric_extra.toml --only drc -j 3`` (the command of ``make drc-extra``, own output folder) on pass-14's final GDS, 21:55 UTC to 00:19 UTC, at nice 10, after the sign-off run's rtl check had ended: PASS, 3 of 3, 8,634 s (``runs/pass14/drc_extra.txt``).

After the run
-------------

These commits change ``make signoff`` and the ECO script after pass-14; no run has used them yet.

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - measured on pass-14's build
   * - sign-off's extractions between stages at 8 jobs, not 4
     - ``51fe4cd``
     - final database: 322 s against 515 s, SPEF files the same but for their date lines
   * - fill on 12 threads, not 4
     - ``51fe4cd``
     - 812 s against 1,024 s, GDS the same (md5)
   * - own checks and views start when the sign-off run reports its rtl line
     - ``51fe4cd``
     - pass-14: rtl ended at 2,352 s of 4,453 s; own checks and views took 1,359 s; stand-in test in ``scripts/tests``
   * - ECO rounds source ``flow/eco_common.tcl``
     - ``8dc4ac3``
     - probe-14a: ECO round 1 on pass-9's routed database, 1,577 s, databases byte-identical to pass-12's

Estimated ``make signoff`` from an empty build at ``8dc4ac3``: 21,570 s less about 2,340 s, so about 19,230 s (5 h 20 min); not measured.
