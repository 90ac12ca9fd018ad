Clock, placement and RTL trials from pass-7's stages (trial-8a to trial-8f)
==========================================================================

Six trials judged four changes at global route, on pass-7's stage outputs (build of ``86d1297``).
Each ran ``make global_route`` on commit ``39124b5`` with the change below in the working copy, uncommitted.
Stages whose inputs were unchanged were taken from pass-7 by their content stamps.
Figures: func mode, slow_1p08V_125C, the flow's own reports (``build/flow/reports/``).
Clock figures: ``make clock_cts`` (shift mode, placement parasitics, 5% derate).

Changes
-------

* Set advance (useful skew): ``flow/clock_balance.tcl`` balances the residual registers' branch (``u_core.u_engine.u_residual_gate``) to a target earlier by a set amount.
  The residual registers launch the refresh sum into every station's ``bus_din`` register, pass-7's worst paths.
  On pass-7 after ECO round 1 (sign-off's extraction) the paths into the residual registers kept 1.38 ns.
* Finer delay step: ``sg13g2_buf_2`` (0.12 ns) as the smallest delay cell of the balance stage, and 0.10 ns as the smallest worthwhile delay (0.30 ns and 0.15 ns before).
* Register snap: ``flow/place.tcl`` moved each ``bus_din`` register onto the cell that drives its D, before repair and legalisation.
  After ECO round 1 of pass-7 the bank's pin-edge registers behind ``bus_din`` kept 5.50 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - place WNS
     - cts WNS
     - global route WNS, TNS
     - global route hold fast, slow
     - clock after the tree: insertion, skew
   * - pass-7
     - none
     - -0.048 ns
     - -0.107 ns
     - -0.613 ns, -12.73 ns
     - +0.007 ns, -0.141 ns
     - 3.804 ns, 0.441 ns
   * - trial-8a
     - advance 0.30 ns, old steps
     - (pass-7)
     - -0.331 ns
     - -0.098 ns, -0.87 ns
     - -0.011 ns, -0.119 ns
     - 3.804 ns, 0.761 ns
   * - trial-8b
     - register snap and advance 0.30 ns, old steps
     - -0.315 ns
     - -0.009 ns
     - -0.437 ns, -6.66 ns
     - +0.031 ns, -0.033 ns
     - not run
   * - trial-8c
     - register snap alone
     - -0.315 ns
     - -0.104 ns
     - -0.652 ns, -12.88 ns
     - +0.015 ns, +0.028 ns
     - not run
   * - trial-8d
     - advance 0.20 ns, finer step
     - (pass-7)
     - -0.016 ns
     - -0.353 ns, -4.39 ns
     - +0.049 ns, +0.048 ns
     - 3.813 ns, 0.389 ns

* trial-8a: the residual registers came 0.761 ns before the latest sink after the tree (3.043 against 3.804 ns), over the specification's 0.6 ns skew.
  Its worst path at the tree was the engine's chip-level gate enable (``rs_grant[7]`` to ``u_engine_gate``, -0.331 ns); global route mended it.
* trial-8b and trial-8c: the snap took ``bus_din`` off the failing list at placement, but bank reset recovery fell to -0.315 ns there, and at global route the snap gained nothing (trial-8c against pass-7).
  The snap was not kept.
* trial-8d: every unit's earliest sink but the engine's lies within 0.24 ns of the latest (3.574 to 3.813 ns); the residual registers are the earliest (3.424 ns).
  At global route the worst path is still ``residual`` to ``bus_din``: the command mux (``o21ai_1``, 0.627 ns) and three wire buffers (0.738 ns) ahead of the register.
  The capture clock reads 0.34 ns before the launch clock there, of which about 0.33 ns is the 5% derate on each side (early 0.95, late 1.05) on the branches below the engine gate, less 0.198 ns of reconvergence credit.
* Insertion after the tree stays over 3.5 ns on placement parasitics in every trial: the latest natural branch is behind the engine's second-level gates (3.880 ns before balancing).

Trial-8e: residual copies for the refresh lanes
-----------------------------------------------

trial-8e ran the flow of ``f7bf300`` from synthesis on an RTL change, uncommitted: ``rtl/engine.sv`` kept one register copy of the residual for each refresh lane (``residual_copy``, 160 flops), loaded like the residual itself, and each lane's third cycle read its copy.
The bench (16 of 16), coverage (4 of 4) and mutants (2 of 2, the same three survivors) passed on that RTL (``signoff run --only design,bench`` and ``--only coverage,mutants,rtl``); the rtl check could not run without a final database.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis: logic cells, flops
     - place WNS, TNS
     - cts WNS
     - global route WNS, TNS
   * - pass-8 (``f7bf300``)
     - 95,924, 8,981
     - -0.048 ns, -0.12 ns (pass-7's)
     - -0.013 ns
     - -0.394 ns, -3.60 ns
   * - trial-8e
     - 95,855, 9,061
     - -0.192 ns, -0.80 ns
     - -0.016 ns
     - -0.318 ns, -5.94 ns

At global route trial-8e's worst paths no longer end at ``bus_din``: ``residual_copy`` to ``sat_refresh_seen`` (-0.318 ns), ``order_win`` to ``issue_signed`` (-0.296 ns), ``rs_grant`` to ``position`` (-0.294 ns).
The gain on the worst path (0.076 ns) is within the spread between runs, and TNS grew; the RTL change was not kept.
It ran beside four other jobs at nice 8 (global route 2,741 s).

Trial-8f: balance on Metal4's wire RC
-------------------------------------

The platform's clock wire resistance (2.49 ohm/um) is 1.6 to 3.9 times that of the Metal3 to Metal5 tracks that clock nets are routed on.
The project's clock report, run on pass-7's final database at the slow corner with each wire RC (a copy of ``flow/clock_report.tcl`` with ``set_wire_rc -clock -layer``), against sign-off's extraction of that database:

.. list-table::
   :header-rows: 1

   * - parasitics
     - insertion
     - skew
     - earliest sink
   * - sign-off's extraction (``make clock_final``)
     - 3.641 ns
     - 0.585 ns
     - 3.055 ns
   * - placement, platform clock RC
     - 3.802 ns
     - 0.439 ns
     - 3.363 ns
   * - placement, Metal4 RC
     - 3.626 ns
     - 0.537 ns
     - 3.088 ns
   * - placement, Metal5 RC
     - 3.446 ns
     - 0.619 ns
     - 2.827 ns

* On sign-off's extraction the latest sink, ``gen_station[3].station_operand[8]``, sits behind 0.745 ns of the balance stage's delay cells (0.368 ns at its gate's driver, 0.377 ns at its leaf).
  The platform's RC made wire-heavy branches look late, and the balance delayed the others to match them.
* trial-8f is pass-8's flow with the balance stage on Metal4's RC (commit ``fec35de``), from pass-7's tree:
  latest sink before balancing 3.528 ns (pass-8: 3.880 ns), target 3.378 ns (3.730 ns), 2,397 leaf delay cells.
* After the tree, on Metal4's RC: insertion 3.468 ns, skew 0.443 ns; pass-8's tree on the same RC: 3.649 ns, 0.464 ns.
* cts -0.228 ns, TNS -0.23 ns; global route -0.198 ns, TNS -1.51 ns (pass-8: -0.394 ns, -3.60 ns); hold at global route +0.024 ns fast, -0.018 ns slow.

Kept
----

Commit ``f7bf300``: the finer delay step, and an advance of 0.25 ns, between the two tried.
Commit ``0e5705a`` adds hold repair with ``test_mode`` set to the ECO rounds; it does not act before routing and was not judged here.
Run pass-8 builds both (``runs/pass8.rst``).
Commit ``fec35de``: the balance on Metal4's RC (trial-8f). Run pass-9 continues trial-8f's build.
