Hold stage with the extraction read again after each repair (trial-15b)
=======================================================================

Trial-15b judges the hold-stage change of ``d8abb1c`` (cause: probe-15a, ``runs/probe15a.rst``).
It ran the hold stage and the final stage of that change on pass-14's build: ECO round 2's database and sign-off's extraction of it, copied into a build of its own.
Both stages ran at 4 threads (``FLOW_THREADS``, ``2a04463``), nice 5, beside release run pass-15.
Sign-off then ran its extraction and slack check on the trial's final database: ``signoff run signoff/cric.toml --only parasitics,slack -D database=6_final -j 4`` (``runs/trial15b/signoff_run.txt``).
Merge, seal ring, fill, the other sign-off checks and the own checks were not run.

Change
------

* After each ``repair_timing -hold``, sign-off's SPEF is read again; only the nets of new or resized cells keep a placement estimate. The stage's figures come from these parasitics.
* Placement estimates in the hold stage at 1.0 of nominal layer RC; the ECO rounds keep 1.25.
* Up to 3 repairs a mode; the rounds stop at 0 endpoints under the 0.05 ns margin, or when a round leaves as many as the one before.

Hold stage
----------

``runs/trial15b/hold_stage.rpt``.

.. list-table::
   :header-rows: 1

   * - item
     - pass-14
     - trial-15b
   * - hold buffers kept
     - 16
     - 18
   * - nets routed again
     - 36
     - 38
   * - endpoints under 0.05 ns at the fast corner after repair, stage figures, func and test
     - 0 and 0 (figures on the repair's own estimates)
     - 1 and 2 (figures on the extraction read again)
   * - detailed-route and antenna violations
     - 0, 0
     - 0, 0
   * - stage wall time
     - 1,168 s at 10 threads
     - 2,701 s at 4 threads

Sign-off on the trial's final database
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-14
     - trial-15b
   * - parasitics, slack
     - PASS 3 of 3, PASS 57 of 57
     - PASS 3 of 3, PASS 57 of 57
   * - worst hold, fast: func, shift, capture
     - 0.0233, 0.0233, 0.0233 ns
     - 0.0469, 0.0340, 0.0340 ns
   * - worst hold, func: typical, slow
     - 0.0536, 0.0873 ns
     - 0.0612, 0.0873 ns
   * - worst setup, func, slow
     - 0.0302 ns
     - 0.0302 ns
   * - ``gen_station[2].u_bank.u_sram/A_DIN[37]``, func fast
     - 0.0233 ns
     - 0.2493 ns
   * - ``gen_station[2].u_bank.sram_addr[6]_reg/D``, func fast
     - 0.0491 ns
     - 0.2958 ns
   * - ``gen_station[2].u_bank.sram_din[53]_reg/D``, func fast
     - 0.0469 ns
     - 0.0469 ns
   * - endpoints under 0.05 ns, fast: func, shift, capture
     - 3, 4, 4
     - 1, 2, 2

* The three endpoint figures come from one OpenSTA session on sign-off's own inputs (its layout copy, fast-corner Liberty, fast SPEF, effective SDC); on pass-14's sign-off inputs the same session gives 0.0233, 0.0469 and 0.0491 ns, sign-off's figures.
* The stage's figures now equal sign-off's: func fast 0.047 ns against 0.0469 ns; test fast 0.034 ns against 0.0340 ns.
* Left under the margin: ``sram_din[53]_reg/D`` (0.0469 ns), where rounds 2 and 3 restored every buffer that they tried, and ``u_host_rx.u_rptr_sync.stage1[1]_reg/D`` in shift and capture (0.0340 ns; RSZ-0064). Pass-14's stage had counted the second at 0.050 ns.
* The hold log holds 426 STA-1651 warnings: the SPEF read again names pins that are no longer on the changed nets. Those nets are estimated again from placement.
* Seeding found that ``ECO_INPUTS`` and ``ECO2_INPUTS`` did not list ``flow/eco_common.tcl``; fixed in ``5f6882a``.

The change is on main after the release commit. It has not been in a full ``make signoff``.
