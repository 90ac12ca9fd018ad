Clock and placement trials from pass-7's tree (trial-8a to trial-8d)
==================================================================

Four trials judged two changes at global route, on pass-7's stage outputs (build of ``86d1297``).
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

Kept
----

Commit ``f7bf300``: the finer delay step, and an advance of 0.25 ns, between the two tried.
Commit ``0e5705a`` adds hold repair with ``test_mode`` set to the ECO rounds; it does not act before routing and was not judged here.
Run pass-8 builds both.
