Timing-driven global placement (pass-7)
=======================================

Pass-7 is ``make signoff`` from a clean checkout of commit ``86d1297`` into an empty build folder, at pinned thread counts.
It differs from pass-6 (``runs/pass6.rst``) in one stage: global placement is timing driven, with one net reweighting at 64% overflow, and ``sg13g2_buf_1`` is kept out of its virtual repair.
It ran beside pass-6 at nice 10, so its wall times are longer than the stages alone would take.
Wall times are in ``runs/pass7/stage_times.csv`` and ``runs/runs.csv``.

Why
---

On pass-6's placement each per-station ``bus_din`` register lay beside its bank's pin-edge register, and the refresh word crossed the core to it (``runs/pass6.rst``, Placement).
Global placement was not timing driven, so nothing pulled the register towards the logic that feeds it.
The stock reweighting schedule stops at its second reweighting in an assertion of the timer (std::vector index, signal 6; trial on pass-6's floorplan at 8 threads).
One reweighting at 64% completes.
Its virtual repair buffers with ``sg13g2_buf_1`` unless that cell is kept out; a trial with it allowed left bank 7's reset behind seven ``buf_1`` levels (-0.431 ns recovery at placement).
A second trial, which moved each ``bus_din`` and ``bus_addr`` register and the cells that feed it alone onto the drivers that it shares, gave -0.767 ns at placement: ``bus_din`` improved to -0.426 ns, the refresh lanes and saturation flags lost up to 0.7 ns. It was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - pass-6, ``9c6d70f``
     - pass-7, ``86d1297``
   * - global placement, wall time
     - 252 s
     - 1,138 s (nice 10, beside pass-6)
   * - place: WNS, TNS
     - -0.634 ns, -11.49 ns
     - -0.048 ns, -0.12 ns
   * - place: cells, utilisation
     - 108,167, 47.5%
     - 110,523, 48.0%
   * - clock after the tree (own report, placement parasitics, slow): insertion, skew
     - 3.602 ns, 0.507 ns
     - 3.804 ns, 0.441 ns
   * - cts: WNS, TNS
     - -0.845 ns, -19.97 ns
     - -0.107 ns, -0.63 ns
   * - global route: WNS, TNS
     - -1.306 ns, -28.33 ns
     - -0.613 ns, -12.73 ns
   * - global route: hold fast, slow
     - +0.034 ns, +0.048 ns
     - +0.007 ns, -0.141 ns
   * - global route: overflow, Metal2 to Metal5 use
     - 0; 35.4, 32.0, 25.3, 12.1%
     - 0; 36.6, 34.0, 26.1, 11.8%
   * - global route stage, wall time
     - 1,669 s
     - 850 s

After global route the worst paths still end at ``bus_din`` (``runs/pass7/grt_setup_worst.rpt``): ``residual[1]`` to ``bus_din[189]``, with an ``o21ai_1`` into 0.81 ns of wire and three wire buffers (0.81 ns) ahead of the register, and the capture clock 0.44 ns earlier than the launch clock (3.158 against 3.600 ns).
Clock insertion after the tree rose to 3.804 ns: the latest sinks are behind the engine's second-level gates (3.880 ns before balancing, ``clock_balance.rpt``).

After the tree the latest sink is ``u_engine.bus_din[170]_reg/CLK`` at 3.804 ns (``runs/pass7/clock_cts_slow_1p08V_125C.rpt``), while after global route the capture clock of ``bus_din[189]`` arrives at 3.158 ns: the registers behind one station's ``u_bus_gate`` are spread between the refresh logic and the bank, so that gate's leaf tree spans a wide area and its sinks differ by about 0.6 ns.

Routing and ECO round 1
-----------------------

Stage ``5_2_route``: 74 min 29 s at nice 10 beside pass-6; 0 violations after detailed routing, 86 antenna nets left to ECO round 1.
Sign-off's extraction of the routed database (``route_parasitics``, 10 min 7 s) passes its parasitics item.
ECO round 1, lines of its log, ns::

    step                                      setup     tns  hold_fast  hold_slow
    sign-off extraction, 6 chain cells out   -1.017   -71.40    -1.236     -2.698
    repair_design                            -1.354   -91.99    -1.236     -2.698
    repair_timing -setup                     -0.555   -13.78    -1.236     -2.698
    repair_timing -hold                      -0.555   -13.78     0.052      0.098

* Sign-off's extraction of the routed database gives -1.017 ns against pass-6's -2.230 ns.
* The line after repair is an estimate; on pass-6, round 1's estimate read 1.25 ns better than sign-off's extraction of its result.
* Its detailed route stopped once with DRT-1231 on three pins and was repeated; it was still running at the commit of this record.

ECO round 2
-----------

Round 1 took 91 min 55 s (two detailed routes, DRT-1231 once) at nice 10; sign-off's extraction of its result (``eco_parasitics``, 9 min 35 s) then gives the first line of round 2, ns::

    step                                      setup     tns  hold_fast  hold_slow
    sign-off extraction, 0 chain cells out   -0.483   -11.27    -0.167     -0.001
    repair_design                            -0.509   -15.56    -0.167     -0.001
    repair_timing -setup                     -0.542   -10.53    -0.167     -0.001
    repair_timing -hold                      -0.542   -10.53     0.052      0.080

* On sign-off's extraction round 1 brought pass-7 to -0.483 ns, TNS -11.27 ns (pass-6 at the same point: -3.087 ns, TNS -82.01 ns).
* Both repairs make the worst slack worse on the estimate (-0.483 to -0.542 ns), as in pass-5 and pass-6: the changed nets are estimated from placement.
* Round 2's detailed routing was stopped with the other jobs of the machine.

Resumption
----------

The run was resumed at 05:31 UTC on 2026-12-25 with ``make signoff`` in the same build folder, in a checkout of ``39124b5``.
The commits from ``86d1297`` to ``39124b5`` change ``test.mk`` (the ``signoff`` target), records and documents; no stage's inputs.
``make`` found every stage through ECO round 1 unchanged by content stamp and started at ECO round 2.
The sign-off run was stopped once more at 09:08 UTC, during LVS, with the machine's other jobs; ``make signoff-record`` ran it again from 09:12 UTC.

ECO round 2 and the final layout
--------------------------------

* Round 2 took 107 min 52 s (``runs/pass7/eco2.rpt``): repair as above (estimate -0.542 ns), one DRT-1231 retry, then antenna rounds of 26, 1 and 0 nets, four detailed routes in all; 136 cells new, resized or moved, 131 nets rerouted.
* Final database 164 s, GDS merge 22 s, seal ring 40 s, fill 1,074 s, sign-off's final extraction 536 s.
* Flow stages from synthesis to the final extraction: 22,797 s (6 h 20 min), at nice 10 and beside other runs (``runs/pass7/stage_times.csv``).

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock, slow (sign-off's extraction)
     - insertion 3.641 ns (over 3.5 ns), skew 0.585 ns: CLOCK FAIL
   * - clock, typical
     - 2.334 ns, 0.374 ns: PASS
   * - clock, fast
     - 1.583 ns, 0.251 ns: PASS
   * - chain flush
     - four chains of 2,242 flops, zeros, ones and a random state: FLUSH PASS
   * - gated flops
     - 98.9% of 8,981, two gates at most: PASS
   * - DEF layers
     - 118,458 signal nets, none above Metal5: PASS
   * - utilisation
     - 51.8% final, 48.0% placed: PASS
   * - bank enables
     - runs workload, idle, two: PASS
   * - power ratios
     - idle 7.0%, two 26.9% of full load (49.650 mW): PASS
   * - pin check
     - 59 pads match the final DEF: PASS
   * - views
     - built; Liberty check PASS; ``olink_dat[0]`` clock-to-output 10.978/6.838/4.689 ns slow/typical/fast at 10 pF

* The latest sink at the slow corner, ``gen_station[3].station_operand[8]``, sits behind 0.745 ns of balance delay cells (``runs/trial8.rst``, trial-8f).
* Power by run, with the clock network's part: ``runs/pass7/power_ratio.rpt``.

Sign-off run
------------

``make signoff-record`` (``signoff run signoff/cric.toml --record -j 8``), 09:09 to 10:53 UTC, 6,210 s, beside pass-9's route and ECO round 1.
Verdict: **SIGNOFF OPEN**, 28 checks pass; routing and slack open (check lines: ``runs/pass7/signoff_run.txt``; figures: ``runs/signoff.csv``).

* slack: 56 of 57 items pass. Setup, func, slow corner: -0.453 ns at 64 of 18,818 endpoints, TNS -9.10 ns, worst ``residual[61]`` to ``bus_din[263]``. Every hold item passes, in func, shift and capture at every corner.
* routing: 5 of 6 items pass; top_layer counts the 38 bond pads' TopMetal2 pins (pending row cric:routing:top_layer, a tool row). The own DEF layer check passes.
* drc 3 of 3 (main rules and density), lvs 24 of 24, antenna, grid, ir (VDD 5.40 mV, 0.45%; VSS 4.86 mV, 0.41%), electrical 28 of 28, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7, mutants 2 of 2, bench 16 of 16: PASS.
* Own checks: the clock report fails insertion at the slow corner (3.641 ns); the others pass (above).
* Not a release: setup and clock insertion miss, and the wall time from start to verdict is over 6.5 h (flow stages 6 h 20 min at nice 10, then 1 h 44 min of sign-off, with a stop between).

