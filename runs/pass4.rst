ECO round 2 and sign-off record (pass-4)
========================================

Pass-4 continues pass-3's build: its stages up to ECO round 1 (``5_3_eco``) are pass-3's, made at commit ``98bf50d`` with the ECO script of ``f5594dd``.
ECO round 2 (``make eco2``) ran on sign-off's extraction of that database; the final views, the sealed and filled GDS, the project's own checks and a complete sign-off run (``--record``) followed, at commit ``a6c987e``.
Excerpts are in ``runs/pass4/``.

Reproduction
------------

The ECO script changed after pass-3's round 1 (commit ``1c693a9``: the clock split no longer counts antenna diodes as loads).
On pass-3's routed database 19 clock nets carry antenna diodes, and two of them would split differently, so ``make`` from a clean checkout redoes round 1 and does not give pass-4's database bit for bit.
This run kept pass-3's round 1 (``make -o build/flow/5_3_eco.odb eco2 final gds``).

ECO round 2
-----------

Lines from the ECO log (``runs/pass4/eco2.rpt``)::

    step                     setup_ns     tns_ns hold_fast_ns hold_slow_ns
    sign-off extraction        -1.815    -132.88     -0.214     -0.160
    repair_design              -0.740     -20.72     -0.214     -0.160
    repair_timing -setup       -0.282      -2.76     -0.214     -0.160
    repair_timing -hold        -0.282      -2.76      0.050      0.154
    antenna round 0: 27 violating nets
    antenna round 1: 2 violating nets
    antenna round 2: 0 violating nets
    new, resized or moved cells: 210
    nets rerouted: 233

The detailed route stopped once with DRT-1231 (two pins without access point) and completed on the second attempt with 0 violations.

Figures (sign-off, max RC for setup)
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-3
     - pass-4
   * - setup, func slow, ns
     - -1.815 (152 endpoints, TNS -132.8 ns)
     - -0.093 (21 endpoints, TNS -0.691 ns)
   * - hold, worst of every mode and corner, ns
     - -0.217 (scan_in[3], capture typical)
     - +0.030 (bank 0 sram_din[30] to the SRAM's A_DIN[30], fast)
   * - electrical check
     - one net over the slew limit (3.21 ns)
     - PASS
   * - antenna, parasitics
     - PASS
     - PASS
   * - clock skew, own report, slow, ns
     - 0.632
     - 0.632 (no clock split in round 2)

Worst setup path
----------------

``u_core.u_engine.a_select[0]_reg`` to ``u_core.u_engine.gen_refresh_lane[0].lane_base[83]_reg``, -0.093 ns (``runs/pass4/signoff_setup_func_slow.rpt``).
Its slowest stage is ``u_core.u_engine.syn_7874`` (sg13g2_nand3b_1) into 58 fF, 0.749 ns at 0.81 ns slew.

A third ECO round, dry run
--------------------------

Repair only (``ECO_DRY_RUN=1``) on pass-4's final database and sign-off's extraction of it (``runs/pass4/eco3_dry.rpt``)::

    step                     setup_ns     tns_ns hold_fast_ns hold_slow_ns
    sign-off extraction        -0.093      -0.69      0.030      0.126
    repair_design              -0.664     -12.30      0.030      0.126
    repair_timing -setup       -0.052      -0.31      0.030      0.126
    repair_timing -hold        -0.052      -0.31      0.052      0.149

repair_design makes setup worse first: the nets that it buffers are estimated from placement at 1.25 times the platform's capacitance.
A dry run without repair_design stopped in repair_timing with RSZ-0074 (no tree from the global routes of a net), so repair_design stays.
Not routed.

Clock skew
----------

The own report now lists the sinks that hold the skew over its limit (``runs/pass4/clock_final_slow_1p08V_125C.rpt``): 925 sinks lie more than 0.6 ns before the latest, 145 more than 0.6 ns after the earliest.
The latest sinks are the ADC receiver's registers at 2.530 ns.
Their clock path (read on pass-3's final database, whose tree pass-4 keeps) passes round 1's split buffer ``clock_split_18`` (0.100 ns), which the balance stage did not see, since the split came after it.
Not fixed in this run.

A what-if on pass-4's final database (``flow/clock_whatif.tcl``, slow corner, OpenRCX nominal; nothing written) made each of the 331 balance delay cells directly below a round-1 split buffer one delay step smaller::

    as built                     earliest 1.898 latest 2.530 skew 0.632
    one delay step less          earliest 1.898 latest 2.512 skew 0.614

That alone does not close the skew: the next latest sinks (2.512 ns) lie on branches without a split.
The early side is the banks' registers (1,128 sinks from 1.898 ns, latest 2.253 ns) and the chip-level sinks from 1.914 ns; delaying the bank branch as well is the next what-if.

Sign-off run
------------

``signoff run signoff/cric.toml --record -j 8`` at commit ``a6c987e``, 1 h 29 min, on the sealed, filled pass-4 GDS: SIGNOFF OPEN.
28 checks pass; routing (38 bond-pad ports on TopMetal2, pending row cric:routing) and slack (setup func slow, pending row cric:slack) are open.
LVS passes 24 of 24 items; DRC's main rules pass (771 Pad.fR markers where the kit's bond pads meet its I/O cells, noted by the check and not counted); the extra rules are not part of this configuration.
Check lines: ``runs/pass4/signoff_run.txt``.
Worst setup and hold by mode and corner: ``runs/pass4/slack.txt``, written by ``scripts/slack_table.py`` from the run's report.
Worst setup path: ``runs/pass4/signoff_setup_func_slow.rpt``; worst hold path: ``runs/pass4/signoff_hold_func_fast.rpt``.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result (run pass-4)
   * - chain flush (``runs/pass4/flush.rpt``)
     - FLUSH PASS, four chains
   * - flops behind a clock gate (``runs/pass4/gated_flops.rpt``)
     - GATED FLOPS PASS
   * - utilisation (``runs/pass4/utilisation.rpt``)
     - 61.8%, 116,459 cells
   * - density, kit deck (``runs/pass4/density.rpt``)
     - PASS, every layer within its limits
   * - power ratios (``runs/pass4/power_ratio.rpt``)
     - POWER RATIO PASS: idle 6.6%, two 26.8% of 51.71 mW
   * - bank enables (``runs/pass4/bank_enable.rpt``)
     - BANK ENABLE PASS
   * - clock insertion and skew (``runs/pass4/clock_final_*.rpt``)
     - slow 2.530/0.632 ns (skew FAIL), typical 1.612/0.397 ns, fast 1.090/0.272 ns
