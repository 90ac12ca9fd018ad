# Kermesite-CRIC

Kermesite-CRIC is an eLoran cross-rate interference canceller in IHP SG13G2.
It sits between four serial ADCs and the timing processor that tracks weak stations.
For up to eight strong stations it keeps an adaptive replica of each station's pulse in its own 512x64 SRAM, aligns it to the station's group repetition interval and phase code, and subtracts it from every channel at 2 MS/s.
The chip has 59 pads, eight SRAMs and a 120 MHz core clock.

<img src="runs/pass14/final.png" alt="Final layout of release 1.0 (runs pass-14 and pass-16, the same GDS)" width="320">

## Status

Release 1.0 is tagged on `dd422df`. The design is not signed off.
`make signoff` of `dd422df` from an empty build, run pass-16, ended SIGNOFF OPEN: 29 checks pass, and the one open check is routing, whose failing item (top_layer) stands under a tool row of the pending list (below). Only SIGNOFF PASS signs the design off.
Release 1.0 has two faults that main repairs: the resampler starts a re-alignment on a cancelled reservation's station when that station's ASSIGN or UNASSIGN applies in another station's decision frame (C-9), and its constraints leave `scan_en` untimed in every mode (PB-5).

- Main since `94f6754`: a new run takes the granted station when the reservation is cancelled in the decision frame (bench run `cancelled_reservation`, which fails on release 1.0's RTL from frame 2121).
- Main since `77b0c7b`: capture mode times `scan_en` with its PB-5 input delays (0 and 10 ns against `clk`), sign-off's port budgets list it, and the repair stages repair its hold; the final stage writes no per-mode SDC files (`make views` writes one mode a session).
- Main since `c1da2cd`: a final ECO stage after the hold stage adds a repeater for each register clock pin over 800 um from its leaf driver, sizes and buffers for setup with a 0.05 ns margin and repairs hold, on sign-off's extraction of ECO round 2's database.
- Run pass-17 (`runs/pass17.rst`): `make signoff` of `77b0c7b` from an empty build up to the hold stage, continued at `8c88995` from the final ECO stage: SIGNOFF FAIL, 28 checks pass, slack 56 of 57 (func setup at the slow corner -0.000672 ns at one endpoint), routing open on the tool row; clocks 18 of 18, drc 3 of 3, lvs 24 of 24, rtl 7 of 7; own checks pass.
- Run pass-18 (`runs/pass18.rst`): pass-17's build up to the hold stage, `make signoff` continued at `c1da2cd` from the final ECO stage. Sign-off so far: slack 57 of 57 (func setup at the slow corner +0.0537 ns, hold +0.0502 ns), clocks 18 of 18, drc 3 of 3, rtl 7 of 7, routing open on the tool row, every other check that has ended passes; own checks pass. LVS 24 of 24. Verdict SIGNOFF OPEN: 29 checks pass, only routing open on the tool row; make signoff exit 0 at 22:19:49 UTC (sign-off run 3,535 s).
- Run records are in `runs/`, the run table in `runs/runs.csv`, older status text in `runs/history.rst`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, func, slow corner, 5% OCV, 0.25 ns uncertainty | slack 0 at 8.333 ns | +0.030 ns (sign-off) | pass-16, `dd422df` |
| setup, other modes and corners | slack 0 | met (sign-off) | pass-16 |
| hold, every mode and corner, 0.05 ns uncertainty | slack 0 | fast +0.023 ns (func, shift, capture), typical +0.054 ns, slow +0.087 ns (sign-off) | pass-16 |
| clock insertion, clk pad to every sink, every corner | 3.5 ns | slow 3.499 ns, typical 2.283 ns, fast 1.577 ns (`make clock_final`, sign-off's extraction) | pass-16 |
| clock skew, every corner | 0.6 ns | slow 0.450 ns, typical 0.331 ns, fast 0.255 ns | pass-16 |
| port budgets, board loads 10 pF | as specified | clocks, sdc, constrained, exceptions, electrical PASS (sign-off); `scan_en` held by case analysis in every mode there, so its PB-5 budget was not timed | pass-16 |
| throughput, eight windows open | at most 60 cycles a sample | 57 (bench `workload`) | pass-16 |
| utilisation of the core, final | 50 to 54% | 51.9% (48.0% placed) | pass-16 |
| die area | 9.33 to 9.91 mm2 | 9.70 mm2 (3,114.72 um square) | pass-16 |
| signal wiring | Metal1 to Metal5 | 119,461 signal nets, none above Metal5 (`make def-layers`); sign-off's routing top_layer item: tool row | pass-16 |
| DRC main rules, density, LVS | clean | drc 3 of 3, lvs 24 of 24 (sign-off) | pass-16 |
| DRC extra rules | clean | drc 3 of 3 on pass-14's GDS, the same bytes as pass-16's (8,634 s, `runs/pass14/drc_extra.txt`) | pass-14 |
| static IR drop at full load | 1.6% | VDD 5.46 mV (0.455%), VSS 4.90 mV (0.408%); sign-off ir PASS | pass-16 |
| standard-cell power, no station assigned | 15% of full load | 7.0% (3.508 of 50.169 mW) | pass-16 |
| standard-cell power, two stations in window | 35% of full load | 26.9% (13.471 mW) | pass-16 |
| flops behind clock gates, at most two gates | 90% | 98.9% of 8,981 | pass-16 |
| bank enabled only in window or re-alignment | no other cycle | BANK ENABLE PASS | pass-16 |
| full scan, four chains | chains flush | four chains of 2,242 flops, FLUSH PASS | pass-16 |
| pin list against the final DEF | 59 pads | PIN CHECK PASS | pass-16 |
| placed cells | about 32,000 (estimate) | 110,523 at placement, 120,002 in the final layout (no fill, decap or tap); 95,924 logic cells and 8,981 flops at synthesis (specification, Size) | pass-16 |
| power, full load | reported | 67.649 mW: cells 50.169 (clock network 17.517), SRAM 0.575, pads 16.906 mW | pass-16 |
| `make signoff` wall time, clean checkout, empty build | 6.5 h | 9,986 s (2 h 46 min): stages to the final extraction 7,048 s, sign-off run 2,876 s, own checks and views beside its later checks | pass-16, `dd422df` |

### Main: runs pass-17 and pass-18

The table above is release 1.0's (run pass-16). These are main's figures.

| target | limit | pass-17 (`8c88995`) | pass-18 (`c1da2cd`) |
|---|---|---|---|
| setup, func, slow corner | slack 0 | -0.000672 ns at `gen_station[2].u_sta_timer.rs_req_reg/D`, 1 of 18,818 endpoints (sign-off FAIL) | +0.0537 ns (sign-off) |
| hold, every mode and corner | slack 0 | +0.0502 ns (sign-off) | +0.0502 ns (sign-off) |
| `scan_en` in capture mode, PB-5 | slack 0 at every SE and TE pin | hold +0.288 ns fast, +0.543 typical, +1.044 slow; setup +32.7 ns; 9,101 endpoints (probe-22a on the final layout, sign-off's extraction); sign-off sdc 30 of 30 | the same figures (probe-22a on pass-18's final layout); sign-off sdc 30 of 30 |
| clock-pin slew, typical | 150 ps | clocks 18 of 18 (sign-off) | clocks 18 of 18 (sign-off) |
| clock insertion and skew | 3.5 ns, 0.6 ns | slow 3.464 / 0.467 ns, typical 2.225 / 0.298, fast 1.513 / 0.201 | slow 3.464 / 0.467 ns, typical 2.225 / 0.298, fast 1.513 / 0.201 |
| utilisation of the core, final | 50 to 54% | 51.8% (47.9% placed) | 51.8% (47.9% placed) |
| DRC main rules, density, LVS | clean | drc 3 of 3, lvs 24 of 24 | drc 3 of 3, lvs 24 of 24 |
| standard-cell power, idle and two stations | 15%, 35% of full load | 7.2%, 27.2% of 49.652 mW | 7.2%, 27.2% of 49.652 mW |
| own checks (flush, gated flops, bank enables, DEF layers, pin check, Liberty) | pass | PASS | PASS |
| verdict | SIGNOFF PASS | SIGNOFF FAIL (slack); routing open on the tool row | SIGNOFF OPEN: 29 pass; routing open on the tool row only |

## Closed

- Release run: `make signoff` of `dd422df` in a clean checkout with an empty build, run pass-16: exit status 0 in 9,986 s against 6.5 h; SIGNOFF OPEN with only the routing tool row open; own checks and views pass (`runs/pass16.rst`).
- Setup and hold in every mode and corner on the release layout (sign-off slack 57 of 57, pass-16): func setup at the slow corner +0.030 ns, hold at the fast corner +0.023 ns. Pass-13's hold miss at `scan_in[2]` (-0.032 ns) is repaired by the hold stage on sign-off's extraction of ECO round 2's database (`61a55bc`); that path reads +0.216 ns. The pending row cric:slack is removed (`e769b17`).
- rtl check: 7 of 7 in pass-16's sign-off run, alone up to its end (1,376 s); pass-13's failure beside the own checks and views did not recur in a full sign-off run alone on pass-13's database (probe-13f, `runs/pass13.rst`).
- Clock insertion and skew at every corner on sign-off's extraction of the release layout (slow 3.499 ns, 0.450 ns; pass-16); DR-7 closed.
- Routing (five of six items), extraction, antenna, electrical limits, port budgets, clocks, constraints, DRC 3 of 3, LVS 24 of 24, IR (sign-off, pass-16).
- DRC extra rules on pass-14's final GDS, the same bytes as pass-16's: 3 of 3, 8,634 s (`runs/pass14/drc_extra.txt`).
- Own checks on the release layout: clock report, utilisation 51.9%, DEF layers, flush, gated flops, bank enables, power ratios, pin check (`runs/pass16/`).
- Bench 16 of 16, coverage, mutants (2 of 2 items), equivalence, gate-level simulation and faults (sign-off, pass-16).
- The extractions between stages stop the flow unless sign-off's parasitics check passes (`afcdc25`).
- Every flow script that a stage sources is in that stage's content stamp (`make stage-inputs`, in `make ci`; `5f6882a`).
- Reset tests (`make reset-tests`), four-state reset check (`make xprop`), floorplan check and its fault test, pin list and its check.
- Design review rows DR-1 to DR-9 and R2-1 to R2-5 (Design review table).
- Hand-off views built by `make views` in pass-16 (Liberty check PASS).
- `.ci/run` (`make ci`) in a fresh clone of `8bef65b` with an empty build and an empty HOME: exit 0, 1,447 s. The later commits change the stages after placement, which CI does not run, and the documents; their model and own-check tests and the stage-input check pass locally (201 tests).
- Resampler arbitration (C-9, C-3, C-4): a new run takes the granted station when the reserving station's ASSIGN or UNASSIGN applies in the decision frame (`94f6754`). Bench run `cancelled_reservation` (an UNASSIGN and an ASSIGN case, each with a later apply of the cancelled station inside the granted run) fails on release 1.0's RTL from frame 2121 and passes on main; sign-off bench 16 of 16 in pass-17.
- `scan_en` timed as PB-5 makes it, in capture mode (`77b0c7b`): on pass-17's final layout its 9,101 endpoints meet hold by +0.288 ns at the fast corner and setup by +32.7 ns (probe-22a, `runs/probe22a.rst`); sign-off's port budget and constraint checks pass with it.
- The final stage no longer writes per-mode SDC files from one session (`77b0c7b`); `make views` writes each mode in a session of its own.

## Open

- Routing top_layer: sign-off counts the 38 bond pads' TopMetal2 pins as wiring above Metal5 (pending row cric:routing:top_layer, a tool row; tried again with signoff 1.6d in pass-16); the own DEF layer check stands in (`make def-layers`, PASS). This keeps the verdict at SIGNOFF OPEN.
- Hold margin at the fast corner is +0.023 ns at `gen_station[2]`'s SRAM `A_DIN[37]` in the release layout, under the hold stage's 0.05 ns margin. Cause (probe-15a, `runs/probe15a.rst`): `repair_timing -hold` inserted a buffer there and restored the netlist, which left a placement estimate of 55.81 fF on the flop's output net in place of the extracted 35.27 fF; the stage then read 0.080 ns. The same happened at sign-off's two other endpoints under 0.05 ns.
- The hold stage on main since `d8abb1c` reads sign-off's extraction again after each repair. In run pass-17 it took the fast corner from +0.042 to +0.051 ns with 2 hold buffers; sign-off read +0.0502 ns on pass-17's final layout.
- Release 1.0 carries the resampler fault (C-9) and the untimed `scan_en` (PB-5); no tag carries main's repair yet.
- Run pass-17's setup miss, -0.000672 ns at `gen_station[2].u_sta_timer.rs_req_reg/D`: ECO round 2 read +0.001 ns on its estimates and sign-off's extraction -0.021 ns; the final ECO stage's sizing alone read +0.036 ns. The path keeps an `sg13g2_nand4_1` into 50.9 fF and an `sg13g2_xnor2_1` into 61.8 fF, cells with no larger size. Pass-18's final ECO stage buffers such drivers; in run pass-18 sign-off reads +0.0537 ns there and 57 of 57 slack items pass.
- The clock tree stage clusters leaves by placement, and global placement left `u_core.u_engine.bus_addr[17]_reg` 1,116.8 um from the driver of its leaf net in pass-17 (trial-16d failed on the same pin). The final ECO stage repairs it with a repeater; the tree stage itself is unchanged.
- Global placement sees every pin of the four turned SRAMs (stations 0, 3, 6, 7) 296.57 um from its place, along both axes: the placer takes a turned instance's centre from its unturned size (probe-16a, `runs/probe16a.rst`). Their tie cells and bank logic follow; after placement those banks' SRAM nets average 252 to 399 um half-perimeter against 46 to 187 um for the other four (release layout; timing met).
- A place-stage change (`beec968`: the turned banks' cells moved back by that offset, every cell on an SRAM net held in its bank strip, tie cells beside their pins) cut the SRAM nets' half-perimeters from 251,316 to 99,109 um and the routed wire from 7.92 to 7.29 m (trials 16b and 16d). Its full run, trial-16d (`runs/trial16d.rst`), ended SIGNOFF FAIL on clocks: one leaf pin's slew at 171 ps against 150 ps at the typical corner, and the own report's slow insertion at 3.525 ns against 3.5 ns. The release meets both by under 20 ps. The change is off main (`flow/place.tcl` as at the release) until the tree stages hold a margin there.
- The worst setup paths end at the engine's bank-bus write registers, which global placement leaves up to 1.3 mm from their logic. Moving them beside their drivers cost reset recovery (trial-16c, `runs/trial16c.rst`, not taken).
- The ECO rounds name weak-driver buffers with names that start with a digit; the final stage renames them (`a7dbfc5`).
- Mutant survivors 2 and 11 change power only; control survivor 110 (station 5's win_next stuck at 1 in the kzero read) reaches no port and has no better test.
- DRT-1231 stops and antenna reroutes can each cost up to one more detailed route. Pass-16's logs hold no DRT-1231; ECO round 2 took its antenna violations from 5 nets to 0 in two reroutes.

## Release

Release 1.0 is tag `v1.0` on commit `dd422df`.
Its `make signoff`, in a clean checkout with an empty build, is run pass-16 (`runs/pass16.rst`): 9,986 s, exit status 0, verdict SIGNOFF OPEN. 29 checks pass; routing is open on its top_layer item alone, under the pending tool row cric:routing:top_layer.
The design is not signed off: only SIGNOFF PASS signs it off.
The own checks and the hand-off views of that run pass. The figures in Targets and results are that run's, but for the DRC extra rules, run on pass-14's GDS, the same bytes.

| miss | best figure | cause |
|---|---|---|
| routing top_layer (sign-off) | 38 nets above Metal5, all of them the bond pads' TopMetal2 pins; no routed signal wire or via above Metal5 (own DEF layer check, pass-16) | the check counts the kit bond pads' pins as wiring (tool row) |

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
| `make scan cts global_route route eco eco2 hold final_eco final gds` | the back-end stages: scan stitching, clock tree (tree, balance, repair), routing, two ECO rounds on sign-off's extraction, a hold stage on sign-off's extraction of the second round, a final ECO stage (a repeater for each register clock pin over 800 um from its leaf driver, setup repair with a 0.05 ns margin and hold repair on the hold stage's extraction), final views, sealed and filled GDS |
| `make views` | the hand-off views of the final database under `build/views/` (Integration notes, Hand-off views) |
| `make clock_cts clock_final` | the project's clock insertion and skew report at each corner, after the tree and on the final layout |
| `make flush gated-flops utilisation def-layers bank-enable power-runs power-ratio density pin-check` | the project's own checks on the final layout (`make own-checks` runs them all) |
| `make unit-map` | placement picture coloured by unit and a per-unit table of cells, area and bounding box, from the placed DEF (`UNIT_MAP_DEF=` names another, `UNIT_MAP_RUN=` the run): `build/checks/unit_map.png`, `build/checks/unit_map.rpt` |
| `make pin-list` | writes the pin list `doc/pins.rst` from the floorplan DEF; `make pin-check` compares it with the final DEF (`PIN_DEF=` names another) |
| `make signoff` | every stage from a clean checkout, the final extraction, the sign-off command with `--record`, alone until its rtl check has ended, then the own checks and the views beside the rest of it (`scripts/signoff_then_checks.sh`); hours, not part of CI |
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
