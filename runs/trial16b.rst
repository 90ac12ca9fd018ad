Bank strips hold every cell on an SRAM net, placed back by the turned-SRAM offset (trial-16b)
=============================================================================================

Trial-16b judges a place-stage change at placement.
Cause: probe-16a (``runs/probe16a.rst``): global placement sees the pins of the four turned SRAMs 296.57 um off.
Input: run pass-16's ``3_1_global_place.odb`` (``make signoff`` of ``dd422df``, empty build), copied into a build of its own.
Run: ``openroad -no_init -exit flow/place.tcl`` at 8 threads (``read_kit``), on 4 cores (``taskset``), beside pass-16; 215 s.
Compared with: pass-16's place stage on the same database (``dd422df``).

Change
------

* Each bank strip holds its bank's cells and every other movable cell on one of its SRAM's signal nets. Global placement had buffered those nets (``place*`` cells): 71, 79, 53, 70 and 76 of them stood outside the strips of stations 0, 1, 3, 6 and 7.
* Before the clamp into the strip, cells of a turned SRAM's strip are moved by (-(W - H) / 2, +(W - H) / 2) = (-296.57, +296.57) um, the offset that global placement gave them.
* Tie cells go beside the pin that they hold, as ``repair_tie_fanout`` placed them, and stay outside the strips.
* Global placement and every later stage are unchanged.

Figures at placement
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-16 (``dd422df``)
     - trial-16b
   * - setup WNS, slow corner, func, placement parasitics
     - -0.048 ns (engine, 5 endpoints, TNS -0.12 ns)
     - -0.048 ns (same endpoints)
   * - worst bank endpoint
     - +0.185 ns (station 1, reset recovery)
     - +0.099 ns (station 0, reset recovery)
   * - worst hold, fast corner
     - +0.433 ns
     - +0.433 ns
   * - buffers inserted by ``repair_design``
     - 2,365 in 651 nets
     - 2,224 in 472 nets
   * - placed cells
     - 110,523
     - 110,382
   * - utilisation at placement
     - 48.0%
     - 47.9%
   * - HPWL after detailed placement
     - 6,451,488 um
     - 5,849,171 um (-9.3%)
   * - global route estimate: wirelength, demand, overflow
     - 8,830,202 um, 21.24%, 0
     - 8,158,428 um, 19.25%, 0
   * - SRAM signal nets outside the strips (cells on them)
     - 110, 90, 2, 136, 22, 0, 115, 114 (stations 0 to 7)
     - 1, 0, 0, 15, 11, 0, 0, 0

.. list-table:: SRAM signal nets without a tie cell, sum of half-perimeters after placement, um
   :header-rows: 1

   * - station
     - 0 (R90)
     - 1 (R0)
     - 2 (R0)
     - 3 (R270)
     - 4 (MX)
     - 5 (MX)
     - 6 (R90)
     - 7 (R270)
     - all
   * - pass-16
     - 51,160
     - 26,148
     - 6,434
     - 53,407
     - 15,352
     - 7,626
     - 55,824
     - 35,365
     - 251,316
   * - trial-16b
     - 23,511
     - 17,915
     - 6,469
     - 14,580
     - 15,005
     - 7,657
     - 7,320
     - 6,652
     - 99,109

Sources: ``runs/trial16b/grt.rpt``, ``runs/trial16b/out_pl.txt`` (``runs/probe16a/tie_offsets.tcl`` on the trial's ``3_place.odb``), ``runs/trial16b/place_wns_by_unit.rpt``, and the two place logs.

Clock tree and global route
---------------------------

Main's scan, tree, balance, repair and global route stages (``run_to_grt.sh``) on the trial's placement, 8 threads on 4 cores, beside pass-16: 9, 56, 164, 153 and 369 s.

.. list-table::
   :header-rows: 1

   * - figure
     - pass-16 (``dd422df``)
     - trial-16b
   * - after the tree stages: setup WNS, TNS, func slow
     - -0.228 ns, -0.23 ns
     - -0.191 ns, -0.20 ns
   * - after global route: setup WNS, TNS, func slow (global-route parasitics)
     - -0.198 ns, -1.51 ns
     - -0.348 ns, -2.05 ns
   * - after global route: hold WNS, fast and slow
     - +0.024 ns, -0.018 ns
     - +0.039 ns, +0.081 ns
   * - global route wirelength, demand, overflow
     - 9,909,288 um, 23.74%, 0
     - 9,267,948 um, 21.82%, 0
   * - design WNS on the global route database, placement parasitics, propagated clocks (``path181.tcl``)
     - -0.293 ns
     - -0.192 ns

* Both worst setup paths run from ``u_engine.residual[0]_reg`` to the engine's ``bus_din[176..189]_reg``, station 2's bus registers. In both builds the last gate, ``syn_81347`` (o21ai_1), stands at (1834.6, 960.1) um and ``bus_din[181]_reg`` at (1830.7, 2252.9) um: a 1.3 mm wire, the same in both, left from global placement.
* On placement parasitics that path has +0.236 ns in pass-16 and +0.305 ns in the trial. The global-route figure of -0.348 ns comes from the routing estimate of that net (``syn_81347`` 0.850 ns into its wire buffers), not from a cell the change moved.

Not done
--------

* Detailed routing, ECO rounds, the hold stage and sign-off have not run on this placement. The change is judged at placement and global route.
* The engine-to-bus path of 1.3 mm is in both builds; the change does not touch it.
* Station 0's SRAM nets stay longer than stations 2, 5, 6 and 7 (23,511 um); not traced.
* The worst bank reset recovery moves from station 1 (+0.185 ns) to station 0 (+0.099 ns): station 0's registers now spread along its whole 784 um pin edge in place of its lower end.

Later
-----

* Trial-16d (``runs/trial16d.rst``) ran this placement through ``make signoff``: SIGNOFF FAIL on clocks (one leaf pin's slew, 171 ps against 150 ps) and the own clock report's slow insertion (3.525 ns against 3.5 ns). The change was taken off main.
