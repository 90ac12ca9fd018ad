Final stage with legal netlist names (pass-13)
==============================================

Pass-13 is ``make signoff`` in a clean checkout of commit ``a7dbfc5``.
Its build continues pass-12's (``runs/pass12.rst``): ``make`` found every stage through ECO round 2 unchanged by content stamp and started at the final stage at 15:38 UTC on 2026-12-25.
The final stage renames the 24 weak-driver buffers and their 24 nets, whose ECO names start with a digit (prefix ``eco_``).
Placement and wiring are pass-12's.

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
   * - final, merge, seal ring, fill, extraction, own checks, views, sign-off
     - pass-13, ``a7dbfc5``

No stage input changed between those commits but for the stages that each run redid.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - pass-7
     - pass-13
   * - final stage, merge, seal ring, fill
     - 164 s, 22 s, 40 s, 1,074 s
     - 155 s, 23 s, 37 s, 1,030 s
   * - instances and nets renamed in the final stage
     - -
     - 24 and 24
   * - sign-off's extraction of the final database
     - 536 s
     - 598 s, parasitics PASS
   * - clock, slow: insertion, skew
     - 3.641 ns (FAIL), 0.585 ns
     - 3.499 ns, 0.450 ns (PASS)
   * - clock, typical: insertion, skew
     - 2.334 ns, 0.374 ns
     - 2.283 ns, 0.331 ns (PASS)
   * - clock, fast: insertion, skew
     - 1.583 ns, 0.251 ns
     - 1.577 ns, 0.255 ns (PASS)
   * - utilisation, final (placed)
     - 51.8% (48.0%)
     - 51.9% (48.0%), PASS
   * - DEF layers
     - 118,458 signal nets, none above Metal5
     - 119,445 signal nets, none above Metal5, PASS
   * - flush, gated flops, bank enables, pin check
     - PASS
     - PASS (four chains of 2,242 flops; 8,886 of 8,981 flops gated, 98.9%)
   * - power, workload: total, cells, of which clock network, SRAM, pads
     - 67.129, 49.650, 16.995, 0.575, 16.904 mW
     - 67.649, 50.168, 17.517, 0.575, 16.906 mW
   * - standard-cell power ratios, idle and two
     - 7.0%, 26.9%
     - 7.0%, 26.9% (POWER RATIO PASS)
   * - static IR drop at full load, VDD and VSS
     - 5.40 mV (0.45%), 4.86 mV
     - 5.46 mV (0.455%), 4.90 mV (0.408%), ir PASS

Excerpts in ``runs/pass13/``: clock reports, ECO round reports, own checks, power ratios, IR map, final layout picture, the worst setup path (func, slow) and the worst hold path (shift, fast) of sign-off's reports, stage times.
``stage_times.csv`` there holds pass-9's rows from the balance stage to the extraction of the routed database, pass-12's ECO rows and pass-13's rows; pass-7's rows of synthesis to the tree are in ``runs/pass7/stage_times.csv``.

Stage wall times behind the final layout: pass-7's synthesis to the tree 2,016 s, pass-9's balance to extraction 5,191 s, pass-12's ECO rounds and extraction 5,237 s, pass-13's final stages to the final extraction 1,843 s; 14,287 s (3 h 58 min) in all.

Sign-off run
------------

``make signoff-record`` (``signoff run signoff/cric.toml --record -j 8``), 16:10 to 17:42 UTC, 5,506 s, beside the own checks and views (``runs/pass13/signoff_run.txt``).
Verdict: SIGNOFF FAIL, 27 checks pass; failed: rtl; open: routing, slack. DRC 3 of 3, LVS 24 of 24, IR 2 of 2, gatesim 24 of 24, equiv 6 of 6.
Setup is met in every mode and corner: func at the slow corner +0.030 ns, on the clock gate enable of ``gen_station[5].u_bus_gate`` from ``u_clk_rst.frame_cycle[0]`` (``runs/pass13/signoff_setup_func_slow.rpt``).
Hold misses in shift and capture at the fast corner by 0.032 ns at one endpoint, ``scan_in[2]`` to ``gen_station[2].u_bank.sram_din[23]_reg/SCD``, the first flop of chain 2 (``runs/pass13/signoff_hold_shift_fast.rpt``).
The ECO rounds repair hold from ``scan_in`` in their func session with ``test_mode`` set and left +0.051 ns there on their estimate; sign-off reads 0.082 ns less.
Routing: top_layer counts the 38 bond pads' TopMetal2 pins again (tool row); the other five items pass.
rtl: 896 of 8,990 registers' next states are not matched to the RTL. ``u_core.u_engine.issue_open`` differs; 895 registers, most in the engine (``a_select[2..7]``, ``b_select[6]``, ``bus_addr[*]``), are unmatched; 7 RTL registers have no partner (``u_host_rx.wptr[4]``, ``u_engine.p_select[2]``, ``b_select[0]``, ``b_select[2]``, ``b_select[4]`` and 2 more); 320 points undecided.
Pass-7's final netlist has the same registers by name and passed (303 points undecided, none unmatched).
The cause is not traced at this record. One weak-driver buffer checked in ``6_final.v`` is wired as intended (driver to buffer, buffer to the original loads, the original net name on the load side).
The rtl check was then run alone (``signoff run signoff/cric.toml --only rtl -D database=... -j 2``, own output folders), 17:35 to 18:31 UTC:

.. list-table::
   :header-rows: 1

   * - database
     - verdict
     - time
   * - pass-9's routed database (``5_2_route``), before any ECO round
     - PASS, 7 of 7, 304 of 29,359 points on random cycles
     - 688 s
   * - pass-12's ECO round 1 (``5_3_eco``, a copy with the 48 digit-led names prefixed ``eco_``)
     - PASS, 7 of 7, 303 points on random cycles
     - 658 s
   * - pass-12's ECO round 2 (``5_4_eco``, renamed copy likewise)
     - PASS, 7 of 7
     - 526 s
   * - pass-13's final database (``6_final``), the one of the sign-off run
     - PASS, 7 of 7: 8,740 of 9,043 registers proved, 0 differences in 64 random runs of 20,000 cycles
     - 514 s

* The netlist that sign-off wrote from ``6_final`` is byte for byte the same in the full run and in the run alone (``layout/final.v``, 17,777,302 bytes).
* The full run compared 8,990 registers in six items and has no random item; the run alone compared 9,043 registers in seven items. Its rtl check ran from 16:50 to 17:27 UTC, beside the mutants, drc and lvs checks, the own checks' power runs and the views; alone it took 514 s.
* ``signoff run signoff/cric.toml --only rtl,mutants -j 8`` on the final database, 18:36 to about 18:50 UTC: mutants 2 of 2, rtl 7 of 7 (551 s). The full run's failure did not recur with the mutants check beside it.
* The full run's verdict stands as the sign-off verdict of pass-13. Its cause is not found: the same check on the same netlist passes when run alone. A sign-off run without other jobs beside it is the next test; no pending row is written for it.

Hold miss: a trial after the run
--------------------------------

* ECO round 2 of pass-12 repaired hold from the scan inputs in its func session with ``test_mode`` set; its worst test-mode hold estimate was +0.035 ns (``u_host_rx.u_rptr_sync.stage1[1]_reg/D``), and it did not list ``scan_in[2]`` to ``gen_station[2].u_bank.sram_din[23]_reg/SCD`` as failing.
* Dry run of the same round (same inputs, 16:48 UTC) with the scan inputs' minimum input delay lowered by 0.1 ns for the test-mode repair: that path then read +0.002 ns at the fast corner, so the round had estimated it near +0.10 ns, where sign-off read -0.032 ns on the final layout.
* In that dry run the repair reported 2 endpoints under the 0.05 ns margin, inserted no buffer, and the worst test-mode hold read +0.051 ns afterwards. The repair's outcome on that path is not understood; the change was not kept.

Sign-off run alone (probe-13f)
------------------------------

* ``signoff run signoff/cric.toml -j 8 --out build/so_full14`` in the pass-13 checkout (``a7dbfc5``) on pass-13's final database, with no other job of the project beside it until 19:42 UTC and the hold stage trial (pass-14a, 4 to 10 threads) from then; 19:30 to 20:50 UTC, 4,784 s.
* Verdict: SIGNOFF OPEN, 29 checks pass; open: routing (top_layer, the tool row), slack (hold shift and capture, fast, -0.031847 ns at ``scan_in[2]`` to ``gen_station[2].u_bank.sram_din[23]_reg/SCD``, 1 of 18,815 endpoints).
* rtl: PASS, 7 of 7 (303 of 29,359 compare points on 20,000 random cycles), finished at 2,213 s. mutants 2 of 2, drc 3 of 3, lvs 24 of 24, the other checks as in the pass-13 run.
* In pass-13's failing run the rtl check's folder holds a second RTL reading, ``read_slang-optimised`` (16:50 UTC), and an ABC run (17:15 UTC) whose log and counterexample file are empty, on an AIG of 1,347,535 bytes with a conflict limit of 5,000. The passing run has neither: one reading, an AIG of 248,753 bytes, a limit of 3,000 and a log. Why the check took the second path is not traced; it is the tool's own choice.
* ``make signoff`` now runs the sign-off run alone, and the own checks and views after it (``22e0a70``).
