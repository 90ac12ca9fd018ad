# Kermesite-CRIC

Kermesite-CRIC is an eLoran cross-rate interference canceller in IHP SG13G2.
It sits between four serial ADCs and the timing processor that tracks weak stations.
For up to eight strong stations it keeps an adaptive replica of each station's pulse in its own 512x64 SRAM, aligns it to the station's group repetition interval and phase code, and subtracts it from every channel at 2 MS/s.
The chip has 59 pads, eight SRAMs and a 120 MHz core clock.

<img src="runs/pass13/final.png" alt="Final layout of run pass-13" width="320">

## Status

The design is not signed off.
Run pass-13's sign-off run ended SIGNOFF FAIL: 27 checks pass; rtl fails (896 of 8,990 registers not matched to the RTL; the same check alone on the same database passes); slack (hold -0.032 ns at one scan input) and routing (a tool row) are open. No release has been made.

- Run pass-13 is the latest run: `make signoff` in a clean checkout of `a7dbfc5`, on a build whose earlier stages were made by the same stage inputs in runs pass-7 (synthesis to the tree), pass-9 (balance to detailed route) and pass-12 (ECO rounds); the stage history is in `runs/pass13.rst`.
- Run records are in `runs/`, the run table in `runs/runs.csv`, older status text in `runs/history.rst`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, func, slow corner, 5% OCV, 0.25 ns uncertainty | slack 0 at 8.333 ns | +0.030 ns (sign-off) | pass-13, `a7dbfc5` |
| setup, other modes and corners | slack 0 | met (sign-off) | pass-13 |
| hold, every mode and corner, 0.05 ns uncertainty | slack 0 | func met at every corner; shift and capture at the fast corner -0.032 ns at one endpoint (`scan_in[2]`), met at the other corners (sign-off) | pass-13 |
| clock insertion, clk pad to every sink, every corner | 3.5 ns | slow 3.499 ns, typical 2.283 ns, fast 1.577 ns (`make clock_final`, sign-off's extraction) | pass-13 |
| clock skew, every corner | 0.6 ns | slow 0.450 ns, typical 0.331 ns, fast 0.255 ns | pass-13 |
| port budgets, board loads 10 pF | as specified | clocks, sdc, constrained, exceptions, electrical PASS (sign-off) | pass-13 |
| throughput, eight windows open | at most 60 cycles a sample | 57 (bench `workload`) | pass-13 |
| utilisation of the core, final | 50 to 54% | 51.9% (48.0% placed) | pass-13 |
| die area | 9.33 to 9.91 mm2 | 9.70 mm2 (3,114.72 um square) | pass-13 |
| signal wiring | Metal1 to Metal5 | 119,445 signal nets, none above Metal5 (`make def-layers`) | pass-13 |
| DRC main rules, density, LVS | clean | drc 3 of 3, lvs 24 of 24 (sign-off) | pass-13 |
| DRC extra rules | clean | drc 3 of 3 on pass-7's GDS (11,110 s, `runs/pass7/drc_extra.txt`); not run on pass-13's GDS | pass-7 |
| static IR drop at full load | 1.6% | VDD 5.46 mV (0.455%), VSS 4.90 mV (0.408%); sign-off ir PASS | pass-13 |
| standard-cell power, no station assigned | 15% of full load | 7.0% (3.508 of 50.168 mW) | pass-13 |
| standard-cell power, two stations in window | 35% of full load | 26.9% (13.470 mW) | pass-13 |
| flops behind clock gates, at most two gates | 90% | 98.9% of 8,981 | pass-13 |
| bank enabled only in window or re-alignment | no other cycle | BANK ENABLE PASS | pass-13 |
| full scan, four chains | chains flush | four chains of 2,242 flops, FLUSH PASS | pass-13 |
| pin list against the final DEF | 59 pads | PIN CHECK PASS | pass-13 |
| placed cells | about 32,000 (estimate) | 110,523 at placement, 119,985 in the final layout (no fill, decap or tap); 95,924 logic cells and 8,981 flops at synthesis (specification, Size) | pass-13 |
| power, full load | reported | 67.649 mW: cells 50.168 (clock network 17.517), SRAM 0.575, pads 16.906 mW | pass-13 |
| `make signoff` wall time, clean checkout | 6.5 h | stage sum 3 h 58 min (pass-7's stages to the tree, pass-9's to the routed extraction, pass-12's ECO rounds, pass-13's final stages), then own checks, views and sign-off in parallel (sign-off 5,506 s); about 5 h 30 min in all, not one uninterrupted run | pass-13 |

## Closed

- Setup in every mode and corner on pass-13's final layout: func at the slow corner +0.030 ns (sign-off). The worst paths of pass-7 to pass-9, residual to `bus_din`, ran through `nand3_1` and `o21ai_1` cells driving 80 fF of wire; the ECO rounds buffer such weak drivers (`6c9759e`).
- Clock insertion and skew at every corner on sign-off's extraction of pass-13's final layout (slow 3.499 ns, 0.450 ns): the balance reads Metal4's clock wire RC (`fec35de`); DR-7 closed.
- Hold in func mode at every corner; routing, extraction, antenna, electrical limits, port budgets, clocks and constraints pass (sign-off, pass-13).
- Own checks on pass-13's final layout: clock report, utilisation 51.9%, DEF layers, flush, gated flops, bank enables, power ratios, pin check (`runs/pass13/`).
- ECO round run time: 30 min and 49 min in pass-12 against 92 min and 108 min in pass-7. Antenna repair's guide-shaped wires on unwired nets are removed before each detailed route (`52487ea`), and the clock nets with a non-default rule are routed again from their guides (`b3658f7`), since the router read them back without their taper and left four of them open in pass-11.
- DRC extra rules on pass-7's final GDS: 3 of 3 (`runs/pass7/drc_extra.txt`).
- The extractions between stages stop the flow unless sign-off's parasitics check passes (`afcdc25`, after pass-13's commit); pass-11's open clock nets had gone on into ECO round 2.
- Bench 16 of 16, coverage, mutants (2 of 2 items), equivalence and gate-level simulation (sign-off, pass-13). The rtl check passed on pass-7's final netlist (303 of 29,359 compare points on 20,000 random cycles, as its note says) and fails on pass-13's (below).
- Reset tests (`make reset-tests`), four-state reset check (`make xprop`), floorplan check and its fault test, pin list and its check.
- Design review rows DR-1 to DR-9 and R2-1 to R2-5 (Design review table).
- Hand-off views built by `make views` on pass-13's final database (Liberty check PASS).

## Open

- Sign-off's rtl check failed in pass-13's sign-off run: 896 of 8,990 registers' next states not matched to the RTL (`u_engine.issue_open` differs, 895 unmatched). The same check run alone on the same final database, with a byte-identical netlist, passes 7 of 7 (8,740 of 9,043 registers proved, no difference in 64 random runs), as it does on pass-9's routed database and on both ECO rounds' databases (`runs/pass13.rst`). The cause of the difference is not found; a sign-off run with no other job beside it is the next test. The FAIL stands, and no release is made on it.
- Hold in shift and capture at the fast corner, -0.032 ns at one endpoint (pass-13): `scan_in[2]` to the first flop of scan chain 2 (`gen_station[2].u_bank.sram_din[23]_reg/SCD`). The ECO rounds repair hold from `scan_in` in their func session with `test_mode` set, on placement estimates for the nets that they change; round 2 estimated about +0.10 ns there (dry run in `runs/pass13.rst`). A scripted hold ECO on the routed database with the shift constraints is the next step. Pending row cric:slack.
- Routing top_layer: sign-off counts the 38 bond pads' TopMetal2 pins as wiring above Metal5 (pending row cric:routing:top_layer, a tool row; tried again on pass-13's final database); the own DEF layer check stands in.
- Run time: no single uninterrupted `make signoff` from an empty build has been timed since the ECO changes; pass-13's stages sum to 3 h 58 min before own checks, views and sign-off (5,506 s). DRT-1231 stops and antenna reroutes still cost up to one detailed route each.
- DRC extra rules have not been run on pass-13's GDS.
- Mutant survivors 2 and 11 change power only; control survivor 110 (station 5's win_next stuck at 1 in the kzero read) reaches no port and has no better test.
- Global placement pulls the tie cells of the four turned SRAMs along their pin edges (pass-5); cause not found.

## Release

None. Run pass-13's sign-off run (`a7dbfc5`) ended SIGNOFF FAIL on the rtl check; no release is made on a failed sign-off run, and no commit is tagged.

## Build and test

The project needs the machine's `signoff` command; only its SIGNOFF PASS signs the design off.
It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' ihp-sg13g2 platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, own-check tests, generated files (tap ROM, bench vectors, pin list) against their generators, bench, coverage and mutants, reset tests, flow through placement, floorplan check on the placed database and its fault test, four-state reset check (`make xprop`, Icarus), early constraint check |
| `make reset-tests` | reset tests in Icarus (`tests/reset/`): the 200 ns reset from random start states, reset in each cycle of a host FIFO transfer, the first access after reset in each domain, reset in each cycle of an output frame |
| `make floorplan-check floorplan-check-fault` | the placed database and the flow's settings against the floorplan and scan targets; copies with one SRAM turned must fail |
| `python3 -m pytest model -q` | model unit tests |
| `python3 model/gen_vectors.py` | regenerates the bench vectors in `tests/cases/` |
| `python3 scripts/gen_taps.py` | regenerates the resampler tap ROM `rtl/resampler_taps.svh` |
| `make synth floorplan place` | the flow stages, each saving its database under `build/flow/` |
| `make scan cts global_route route eco eco2 hold final gds` | the back-end stages: scan stitching, clock tree (tree, balance, repair), routing, two ECO rounds on sign-off's extraction, a hold stage on sign-off's extraction of the second round, final views, sealed and filled GDS |
| `make views` | the hand-off views of the final database under `build/views/` (Integration notes, Hand-off views) |
| `make clock_cts clock_final` | the project's clock insertion and skew report at each corner, after the tree and on the final layout |
| `make flush gated-flops utilisation def-layers bank-enable power-runs power-ratio density pin-check` | the project's own checks on the final layout (`make own-checks` runs them all) |
| `make unit-map` | placement picture coloured by unit and a per-unit table of cells, area and bounding box, from the placed DEF (`UNIT_MAP_DEF=` names another, `UNIT_MAP_RUN=` the run): `build/checks/unit_map.png`, `build/checks/unit_map.rpt` |
| `make pin-list` | writes the pin list `doc/pins.rst` from the floorplan DEF; `make pin-check` compares it with the final DEF (`PIN_DEF=` names another) |
| `make signoff` | every stage from a clean checkout, the final extraction, the sign-off command with `--record` alone, then the own checks and the views; hours, not part of CI |
| `make drc-extra` | the DRC deck's extra rules alone on the final GDS (`signoff/cric_extra.toml`); hours on one core |
| `signoff run signoff/cric.toml --only design,bench,coverage,mutants` | the function checks |

`build/` may be a link to a folder outside the checkout.

`make views` writes the hand-off views under `build/views/`; none is committed. Their list is in the integration notes, section Hand-off views.


## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification with its physical plan (`doc/specification.rst`), unit interfaces, behaviour at the ports (`doc/interface.rst`), the pin list (`doc/pins.rst`), the integration notes and the design review table |
| `model/` | bit-exact Python model, its tests, and the vector generator |
| `rtl/` | SystemVerilog, one unit a file |
| `tb/` | the self-checking top-level bench |
| `tests/cases/` | bench vectors, generated by `model/gen_vectors.py`, the DEF layer check's case (`def_layers/`) and the pin check's case, nine pads on a 1 mm die (`pin_check/`) |
| `flow/` | constraints by mode and the Yosys and OpenROAD scripts, one a stage |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (power ratio, bank enables, gated flops, utilisation, IR map, DEF layers, floorplan, pin list, Liberty views), the slack table of a sign-off report and the tap ROM generator |
| `tests/flush/` | the scan chain flush test on a gate-level netlist |
| `tests/floorplan/` | the floorplan check's fault test: one SRAM turned in a copy of the placed database |
| `tests/xprop/` | the four-state reset check (Icarus) on the RTL and a netlist |
| `runs/` | run table, run records, the history of results, layout pictures, the IR map and report excerpts |
