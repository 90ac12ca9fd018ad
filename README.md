# Kermesite-CRIC

Kermesite-CRIC is an eLoran cross-rate interference canceller in IHP SG13G2.
It sits between four serial ADCs and the timing processor that tracks weak stations.
For up to eight strong stations it keeps an adaptive replica of each station's pulse in its own 512x64 SRAM, aligns it to the station's group repetition interval and phase code, and subtracts it from every channel at 2 MS/s.
The chip has 59 pads, eight SRAMs and a 120 MHz core clock.

![Final layout](runs/layout_final.png)

## Status

The chip runs from RTL through scan stitching, clock tree, routing, one ECO round on sign-off's extraction, the final database and a sealed and filled GDS (run `pass-2`, from the routed database of run `pass-1`).
The design is not signed off: setup misses by 0.152 ns at 32 endpoints, scan_in hold by 0.760 ns, and the ECO's reroute left 16 Metal5 shorts, 32 antenna nets and 1,329 new nets unrouted (created by the repair before incremental global routing started).
The pass-2 timing figures give those 1,329 nets no wire parasitics, so they are not final.
The full sign-off run on pass-2 is recorded in `runs/signoff.csv`: 23 checks pass; antenna, drc, lvs and parasitics fail; routing, slack and electrical are open.

RTL freeze is declared at commit `3136c46`, the last commit that changed `rtl/`.
The six differences between specification and RTL are settled in the specification without an RTL change (doc/interface.rst, Differences settled).
From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Figures marked pass-2 come from the ECO'd final layout of commit `6ada6e9`; other rows name their run (`runs/runs.csv`, `runs/pass1.rst`).

### Pass-2 (ECO round 1), sign-off and own checks on the final layout

| check | limit | measured (run pass-2) | command |
|---|---|---|---|
| setup slack, func, slow_1p08V_125C | 0 | -0.152 ns, 32 endpoints, TNS -1.75 ns (pass-1: -1.268 ns, 402) | `signoff run --only slack` |
| hold slack, func, all corners | 0 | -0.004 ns, 2 endpoints (pass-1: -0.065 ns, 80) | `signoff run --only slack` |
| hold slack, shift and capture, scan_in to first flop | 0 | -0.760 ns slow, -0.398 ns fast (pass-1: -2.621, -1.322) | `signoff run --only slack` |
| electrical | Liberty and SDC limits | fanout and slew met; one SRAM A_DOUT 72.9 fF against 64 fF | `signoff run --only electrical` |
| parasitics | every net extracted | 1,329 of 115,456 nets partial; open | `signoff run --only parasitics` |
| clocks, corners, sdc, constrained, exceptions | pass | PASS | `signoff run` |
| lock, design, bench, coverage, mutants, size, structure, equiv, crossings, placement, grid, macros, gatesim | pass | PASS | `signoff run` |
| antenna | ratio 200 | 32 nets over, up to 349; open | `signoff run --only antenna` |
| routing | no marker, short or port above Metal5 | 16 Metal5 shorts (core_scan_in[3] with the straps); 38 ports on TopMetal2 bond pads (limit question, `signoff/pending` top_layer) | `signoff run --only routing` |
| power, full load (all eight windows, re-alignment running) | reported | 73.71 mW total: 51.05 mW standard cells, 0.58 mW SRAM, 22.08 mW pads; activity from 1,200,773 to 1,237,771 ns | `signoff run --only power` |
| static IR drop | at most 1.6% | PASS | `signoff run --only ir` |
| standard-cell power ratios, idle and two | 15%, 35% | POWER RATIO PASS: idle 6.6% (3.37 mW), two 26.8% (13.70 mW) of full load 51.05 mW, each over its load interval | `make power-runs power-ratio` |
| bank enables, runs workload, idle, two | none outside window or re-alignment | BANK ENABLE PASS on the final netlist | `make bank-enable` |
| clock insertion and skew, own report (OpenRCX nominal) | 3.5 ns, 0.6 ns | slow 2.530/0.632 (skew open), typical 1.612/0.397, fast 1.090/0.272 ns | `make clock_final` |
| chain flush, final netlist | passes | FLUSH PASS, four chains | `make flush` |
| flops behind a clock gate | at least 90% | GATED FLOPS PASS | `make gated-flops` |
| utilisation, cells and SRAMs over the core | reported (52% planned) | 61.8% | `make utilisation` |
| DRC, kit deck, pass-2 GDS | clean | only fill rules fail: fill space at tile edges (fill script fixed, not rerun) and fill off the 5 nm grid; open | `signoff run --only drc` |
| LVS, kit deck, pass-2 GDS | clean | 1,329 opens (unrouted repair nets) and one core_scan_in[3] short; open | `signoff run --only lvs` |
| density, kit deck | pass | new fill clean on the pass-1 sealed GDS (Metal2 worst window 36.4%); not run on pass-2 | `make density` |

### Design review rows

| row | status |
|---|---|
| DR-1 | closed: 57 of 60 cycles a sample, bench `workload` |
| DR-2 | closed: bank-enable assertion holds in every RTL run; bank-enable check PASS (pass-1 final) |
| DR-3 | closed: bench `carry` |
| DR-4 | closed: bench `first_window`, gatesim 24 of 24 on the pass-2 final netlist |
| DR-5 | closed: bench `orders` and the bank assertion |
| DR-6 | closed: bench `count` |
| DR-7 | open: clock skew 0.632 ns at slow on the pass-2 layout (limit 0.6); insertion 2.530 ns |
| DR-8 | closed: signoff grid and ir PASS (pass-2) |
| DR-9 | closed: floorplan at 6 and 8 stations |

Each row's case, fix and test are in doc/design_review.rst.

### Earlier rows

| target | limit | measured | run |
|---|---|---|---|
| engine cycles per sample, all eight windows open | at most 60 | 57 | bench `workload` |
| bench runs against the model | all pass | 12 of 12, 14 cases (host_errors then fifo_depth, carry then held_grant) | `signoff run --only bench` |
| bench run time, all runs | under 40 s | 21.7 s, 18.2 ms simulated | `signoff run --only bench` |
| RTL lines and branches covered | at least 90% | 99.1%, 97.9%; no run reaches pulse 4 of a group | `signoff run --only coverage` |
| mutants caught (all, control) | 85%, 70% | 27 of 30, 20 of 20; survivors: bank 4 gate enable, a gain gate's test enable, the ninth-pulse flag | `signoff run --only mutants` |
| gate-level runs, synthesised netlist, 3 random starts and all ones | all pass | PASS before the fifo_depth and held_grant cases; not rerun | `signoff run --only gatesim` (final netlist: see pass-1) |
| synthesised logic cells | about 32,000 (est.); 96,000 (size check) | 94,869 (8,876 flops), open against the estimate | `make synth` |
| scan chains | four, balanced | 2,216, 2,216, 2,216, 2,215 flops; 132 lockup latches | `make scan` |
| chain flush, stitched netlist | passes | FLUSH PASS, fails on a broken chain | `make flush` |
| flops behind a clock gate | at least 90%, at most two gates | 99.2%, two levels at most (final netlist) | `make gated-flops` |
| bank enables, runs workload, idle, two | none outside window or re-alignment | PASS on the RTL, the synthesised and the final netlist | `make bank-enable` |
| clock insertion, skew, after the tree (placement parasitics) | 3.5 ns, 0.6 ns | slow 3.453/0.513, typical 2.400/0.377, fast 1.781/0.326 ns | `make clock_cts` |
| setup and hold slack after global route, func | 0 | setup -0.100 ns (TNS -0.39 ns), hold +0.015 ns | `make global_route` |
| global-route overflow | 0 | 0 | `make global_route` |
| crossings, equivalence with the synthesised netlist | pass | PASS on the clock-tree database | `signoff run --only crossings,equiv -D database=4_cts` |
| chain flush, final netlist | passes | FLUSH PASS on all four chains; fails on a broken chain | `make flush` |
| gate-level runs, final netlist | all pass | PASS, 24 of 24 (synthesised and final, 3 random starts and all ones) | `signoff run --only gatesim` |
| equivalence, RTL match, structure, crossings, size | pass | PASS | `signoff run --only equiv,rtl,structure,crossings,size` |
| setup slack, func, slow_1p08V_125C, routed and extracted | 0 | -1.268 ns, 402 endpoints, TNS -103.1 ns; open | `signoff run --only slack` |
| hold slack, func, fast_1p32V_m40C | 0 | -0.065 ns, 80 endpoints; open | `signoff run --only slack` |
| hold slack, shift and capture, scan_in to the first flop | 0 | -2.62 ns slow, -1.32 ns fast (4 endpoints); open | `signoff run --only slack` |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits | 27 clock buffers at fanout 32 (limit 8), bank bus outputs up to 382 fF (300); open | `signoff run --only electrical` |
| clocks, sdc, constrained, exceptions, corners, parasitics | pass | PASS | `signoff run --only timing` |
| placement, macros, grid, antenna | pass | PASS | `signoff run --only layout` |
| power, full load (workload) | reported | 27.45 mW total: 12.16 mW standard cells, 0.07 mW SRAM, 15.23 mW pads | `signoff run --only power` |
| clock insertion, skew, final layout (own report, OpenRCX nominal RC) | 3.5 ns, 0.6 ns | slow 2.512/0.614 (skew open), typical 1.601/0.386, fast 1.078/0.260 ns | `make clock_final` |
| clock latency and skew, sign-off figures (max RC, early/late) | reported | latency 2.852 ns, skew 1.127 ns, clock slew 132 ps (limit 150) | `signoff run --only clocks` |
| standard-cell power, idle and two against workload | 15%, 35% | 28.2% (3.43 of 12.16 mW), 55.2% (6.71 mW); open | `make power-runs power-ratio` |
| routing, sign-off checker on the final layout | no marker, open or short | 18,652 minimum-area markers (ECO stage wrote its database after extraction; fixed, not rerun), 6 spacing markers, 38 pad nets at TopMetal2 bond pads; open | `signoff run --only routing` |
| LVS, kit deck on the final GDS | clean | PASS, 24 of 24 items | `signoff run --only lvs` |
| DRC, kit deck on the final GDS | clean | not finished when this was written (started 06:14) | `signoff run --only drc` |
| density, kit deck on the final GDS | pass | Metal2 31.8% (min 35%), fill-rule markers in Metal2 to Metal5; open | `make density` |
| static IR drop, workload | at most 1.6% | 0.126% (1.51 mV, VSS) | `signoff run --only ir`, map in `runs/ir_map.png` |

Open items are listed in `signoff/pending` with their reasons.

## Build and test

The project needs the machine's `signoff` command; only its SIGNOFF PASS signs the design off.
It also needs Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' ihp-sg13g2 platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, own-check tests, generated files against their generators, bench, coverage and mutants, flow through global placement, early constraint check |
| `python3 -m pytest model -q` | model unit tests |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases/` |
| `python3 scripts/gen_taps.py` | regenerates the resampler tap ROM `rtl/resampler_taps.svh` |
| `make synth floorplan place` | the flow stages, each saving its database under `build/flow/` |
| `make scan cts global_route route eco final gds` | the back-end stages: scan stitching, clock tree (tree, balance, repair), routing, ECO, final views, sealed and filled GDS |
| `make clock_cts clock_final` | the project's clock insertion and skew report at each corner, after the tree and on the final layout |
| `make flush gated-flops utilisation bank-enable power-runs power-ratio density` | the project's own checks on the final layout (`make own-checks` runs them all) |
| `make signoff` | every stage from a clean checkout, the own checks, then the sign-off command; hours, not part of CI |
| `signoff run signoff/cric.toml --only design,bench,coverage,mutants` | the function checks |

`build/` may be a link to a folder outside the checkout.

## Layout of the repository

| folder | content |
|---|---|
| `spec/` | the specification: formats, frame schedule, packets, commands, pins, port budgets |
| `doc/` | unit interfaces, behaviour at the ports (`doc/interface.rst`) and the design review table |
| `model/` | bit-exact Python model, its tests, and the vector generator |
| `rtl/` | SystemVerilog, one unit a file |
| `tb/` | the self-checking top-level bench |
| `tests/cases/` | bench vectors, generated by `model/gen_vectors.py` |
| `flow/` | constraints by mode and the Yosys and OpenROAD scripts, one a stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (power ratio, bank enables, gated flops, utilisation, IR map) and the tap ROM generator |
| `tests/flush/` | the scan chain flush test on a gate-level netlist |
| `runs/` | run table, run records, layout pictures, the IR map and report excerpts |
