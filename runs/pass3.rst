ECO round 1 rerun (pass-3)
==========================

Every stage was rebuilt from a clean checkout (commit ``98bf50d``, flow unchanged since pass-2 except for the ECO stage and the fill).
Synthesis, placement, clock tree, global route and detailed route repeat pass-1 exactly: the global-route report and its usage table are identical, and the router again ended at 0 violations after two antenna rounds (83 nets, then 0).
The ECO stage then ran with incremental global routing started before the clock split and the repair, and with antenna rounds after its detailed route.
The final views, the sealed and filled GDS, and a complete sign-off run (``--record``) followed.
Excerpts are in ``runs/pass3/``.

Cause
-----

Pass-2's ECO started incremental global routing after the repair, so the 1,329 nets that the repair created got no guides and stayed unrouted.
Its sign-off figures gave those nets no wire, so its setup figure (-0.152 ns) was too good.
Pass-2's fill placed metal rectangles at 1 nm positions, and DRC failed on the 5 nm drawing grid.

Fix
---

* The ECO starts incremental global routing before the clock split (commit ``61dc769``).
* The ECO runs up to three rounds of check_antennas, repair_antennas and detailed routing after its detailed route, as the routing stage does.
* The fill moves each rectangle's ends inwards onto the 5 nm grid and snaps the grid origin.
* The sign-off extraction that the ECO reads fails as a stage only on a missing SPEF. The first attempt of this run stopped there because the parasitics run returned FAIL on a stale pending row.

Lines from the ECO log::

    step                     setup_ns     tns_ns hold_fast_ns hold_slow_ns
    sign-off extraction        -1.268    -103.45     -1.322     -2.621
    repair_timing -setup       -0.266      -0.40     -1.274     -2.682
    repair_timing -hold        -0.266      -0.40      0.050      0.146
    antenna round 0: 54 violating nets
    antenna round 1: 4 violating nets
    antenna round 2: 1 violating nets

Figures (sign-off, max RC for setup)
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-2
     - pass-3
   * - nets without full parasitics
     - 1,329
     - 0 (parasitics check passes)
   * - antenna nets over the ratio
     - 32
     - 0 (antenna check passes)
   * - setup, func slow, ns
     - -0.152 (32 endpoints; 1,329 nets without wire)
     - -1.815 (152 endpoints, TNS -132.8 ns)
   * - hold, func, worst corner, ns
     - -0.004
     - +0.019 (fast)
   * - hold, scan_in[3] to first flop, shift and capture, ns
     - -0.760 slow, -0.398 fast
     - -0.160 slow, -0.217 typical, -0.214 fast
   * - slew over the Liberty limit
     - 0
     - 2 pins, 3.21 ns against 2.51 ns (one net)
   * - clock skew, own report, slow, ns
     - 0.632
     - 0.632 (tree unchanged)

Setup
-----

All worst setup paths pass one net: ``u_core.u_engine.syn_2014`` (sg13g2_nand3b_1) drives ``fanout3859`` (sg13g2_buf_8) 337 um away, 238 fF at max RC, 3.21 ns slew and 2.54 ns of delay::

    1  237.8841    3.2083    2.5421    7.1743 v u_core.u_engine.syn_2014/Y (sg13g2_nand3b_1)
    2    5.7584    0.1385    0.7250    7.8993 v fanout3859/X (sg13g2_buf_8)
                                      -1.8149   slack (VIOLATED)

The same net is the slew violation of the electrical check.
The ECO's view before routing had this path within -0.266 ns, so the net's routed capacitance is well over the placement estimate that the ECO gave it.
A second ECO round on sign-off's extraction of this layout sees the net as it is routed.

Scan-in hold
------------

The repair put two sg13g2_dlygate4sd3_1 on scan_in[3]; the ECO's estimate gave the path +0.050 ns at the fast corner, sign-off -0.214 ns.
Estimates of new nets are scaled up 1.25 times for setup, which makes hold paths look slower than they are routed.

What was not run
----------------

A second ECO round was not routed in this session.
Its dry run (repair only, ``ECO_DRY_RUN=1``) on pass-3's ECO database and sign-off's extraction of it read::

    step                     setup_ns     tns_ns hold_fast_ns hold_slow_ns
    sign-off extraction        -1.815    -132.88     -0.214     -0.160
    clock split buffers: 0
    repair_design              -0.740     -20.72     -0.214     -0.160
    repair_timing -setup       -0.282      -2.76     -0.214     -0.160
    repair_timing -hold        -0.282      -2.76      0.050      0.154

Its worst setup path after repair runs from the sample counter (``u_clk_rst.sample_count[21]``) to the resampler's ``run_start``.
Its first line equals sign-off's figures, so the round starts from the routed truth.
The first attempt stopped in the clock split: the antenna diodes on clock nets were counted as loads, and a new split buffer took the name of one from round 1.
Both are fixed: diodes are not counted, as sign-off does not count them, and new names start after the last one.
The flow now runs the second round as its own stage (``make eco2``, database ``5_4_eco``), and the final views read it.

A dry run of repair_design with a 400 um wire-length limit, on pass-3's routed database, gave -0.615 ns after setup repair, against -0.266 ns without the limit, and was dropped.
