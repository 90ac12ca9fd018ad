Main's flow from pass-16's global placement through make signoff (trial-16d)
============================================================================

Trial-16d runs main's flow at ``22a9c1a`` (the place-stage change of ``beec968``, trial-16b, and the hold-stage change of ``d8abb1c``, trial-15b) from run pass-16's global placement database to a full ``make signoff``.
Build: pass-16's synthesis, floorplan and global placement databases and their content stamps, copied; ``make hold``, then ``make signoff``, in a clean checkout of ``22a9c1a``.
Load: 4 cores (``taskset``) and held (SIGSTOP) from 06:28 to 06:54 UTC while pass-16 ran its final extraction and its rtl check; all 15 cores from 07:21 UTC. The stage times are not comparable with pass-16's.
Its place to global route databases are byte-identical to trial-16b's.

Verdict: SIGNOFF FAIL. 28 checks pass; clocks fails; routing is open on the top_layer tool row. ``make signoff`` exit status 2. The own clock report fails at the slow corner; the other own checks pass.

.. list-table::
   :header-rows: 1

   * - figure
     - pass-16, release (``dd422df``)
     - trial-16d (``22a9c1a``)
   * - sign-off clocks
     - 18 of 18
     - 15 of 18: clock slew at typical 171.26 ps against 150 ps at ``u_engine.bus_addr[17]_reg/CLK``, in func, shift and capture (release 131.2 ps)
   * - own clock report, slow: insertion, skew
     - 3.499, 0.450 ns: PASS
     - 3.525, 0.533 ns: FAIL (3.5 ns)
   * - own clock report, typical, fast
     - 2.283 / 0.331, 1.577 / 0.255 ns
     - 2.301 / 0.359, 1.585 / 0.258 ns
   * - worst setup, func slow (sign-off)
     - +0.0302 ns
     - +0.0134 ns (same path: ``u_clk_rst.frame_cycle[0]_reg`` to station 5's bus gate)
   * - worst hold, fast, func and shift (sign-off)
     - +0.0233 ns (station 2 ``A_DIN[37]``)
     - +0.0364 ns (station 7 ``sram_din[62]_reg`` to its SRAM)
   * - hold stage: buffers kept
     - 16
     - 2 (``runs/trial16d/hold_stage.rpt``)
   * - wire length (sign-off figure)
     - 7.922 m
     - 7.292 m
   * - cells, utilisation (final)
     - 120,002, 51.9%
     - 119,862, 51.8%
   * - power ratios: idle, two stations
     - 7.0%, 26.9% of 50.169 mW
     - 7.0%, 26.9% of 50.026 mW
   * - drc, lvs, rtl, slack
     - 3/3, 24/24, 7/7, 57/57
     - 3/3, 24/24, 7/7, 57/57

Cause of the clock misses
-------------------------

* The leaf net ``clknet_4_8__leaf_u_core.u_engine.gen_station[1].u_bus_gate.u_cell_driver_out`` has the same driver (``sg13g2_buf_16`` at 1334.4, 1682.1 um), the same 6 sinks and the same 1.1 mm span (y 1387 to 2495 um) in both layouts: ``bus_addr[17]_reg`` stands at (1116.96, 2494.8) um, by station 1's bank. Its typical-corner capacitance is 0.2482 pF in the release and 0.2611 pF in the trial (sign-off SPEF); the slew goes from 131.2 to 171.3 ps. The release had 18.8 ps of margin on this pin.
* The release's slow-corner insertion is 3.499 ns against 3.5 ns. The trial's clock tree, built on a different placement, ends 26 ps later.
* Both are clock-tree margins that the release met by less than 20 ps; the place-stage change did not address the clock tree.

Action
------

* The place stage of ``beec968`` is taken off main (``flow/place.tcl`` as at the release) until the tree stages hold a margin on insertion and on leaf slew.
* The hold-stage change of ``d8abb1c`` stays on main: in this run it gives +0.0364 ns at the fast corner with 2 hold buffers, against +0.0233 ns and 16 in the release. It has not run on the release's placement in a full ``make signoff``; trial-15b ran it there through sign-off's parasitics and slack checks.
