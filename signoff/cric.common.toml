# Kermesite-CRIC: the implementation's settings, shared by the sign-off configurations cric and cric_extra.
design = "design.json"
patience = 4

# Power runs: signoff run ... --only power -D load=idle (or two) gives the partial-load figures.
[vars]
load = "workload"
database = "6_final"           # -D database=5_2_route judges an earlier stage

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$database.odb"
gds = "build/flow/6_final.gds"

# PAD LIBERTY BY CORNER
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's SRAM Liberty, as the flow reads it: the platform's copy gives A_DOUT a max_capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["flow/cric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cric_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/cric_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=$load"
# Activity over the run's load interval, which the bench prints from the run's power.hex: workload,
# all eight windows open while a re-alignment runs; idle, after the setup frames; two, both windows
# open (Kermesite-CRIC specification, Performance, P-3 and P-4).
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# BENCH RUNS CHECKED AT THE PINS WITHOUT MODEL VECTORS
# They count for coverage and mutants: a first group of nine pulses, 9 ms simulated, which reaches pulse 4
# and the ninth pulse (T-1); and scan_en at 1 for one cycle of functional operation, which opens every clock
# gate (G-3). design.json holds the bench's twelve runs, and scan_en at 1 has no place in gate-level runs.
[[extra_bench]]
top = "cric_port_tb"
files = ["tb/cric_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ninth_pulse", "+test=scan_gain"]

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments on different clock gate branches; transparent while their launching clock is low"

# COVERAGE
[[coverage.exclude]]
module = "resampler"
text = ["resampler_tap = "]
reason = "the tap ROM is a generated table; its 512 items are checked by its generator (identity phase, unit sum, 16-bit range) and the bench reaches the phases that its re-alignments use"

# BUDGETS THAT THE SPECIFICATION ADDS (Kermesite-CRIC specification, Port budgets)
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0               # stuck-at capture cycles at the scan clock
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_cnv"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]

# scan_en is held by case analysis in func (0) and shift (1); capture mode leaves it free and times it.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

# FAULTS FOR THE PROJECT'S OWN CHECKS
# Each damages a built file in a copy of the project; the check that passes on the clean copy must fail.
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/flush/break_chain.py --netlist build/flow/6_final.v --chains build/flow/reports/scan_chains.txt --output build/flow/6_final_broken.v --chain 2 --mode swap && mv build/flow/6_final_broken.v build/flow/6_final.v"
command = "make flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt"
says = "FLUSH FAIL"
needs = ["build/flow/6_final.v", "build/flow/reports/scan_chains.txt"]

[[fault]]
name = "clock_tree_missing"
build = "cp build/flow/4_1_scan.odb build/flow/6_final.odb"
command = "CLOCK_DB=build/flow/6_final.odb CLOCK_CORNER=typ_1p20V_25C CLOCK_PARASITICS=placement CLOCK_REPORT=build/flow/reports/clock_fault.rpt FLOW_DIR=flow FLOW_BUILD=build/flow openroad -no_init -exit flow/clock_report.tcl"
says = "CLOCK FAIL"
needs = ["build/flow/6_final.odb", "build/flow/4_1_scan.odb"]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_dec.fifo_rptr_gray[*]_reg", "u_core.u_host_rx.fifo_wptr_gray[*]_reg"]
reason = "host FIFO pointers in Gray code, each through a two-flop synchroniser into the other domain (Kermesite-CRIC specification, Host link)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.gen_entry[*].entry[*]_reg"]
to = ["u_core.u_host_dec.data[*]_reg", "u_core.u_host_dec.entry_last_reg", "u_core.u_host_dec.entry_lost_reg"]
reason = "FIFO words are read only after the synchronised write pointer has passed them, and stay unchanged until the synchronised read pointer frees them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through one two-flop reset synchroniser per domain (Kermesite-CRIC specification, Reset)"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.u_core_reset_sync.stage2_reg"]
reason = "the core's synchronised reset reaches the host domain only through the core-ready synchroniser"

[[crossing]]
scheme = "other"
from = ["host_dat", "host_frm", "adc_sdo", "rst_n"]
modes = ["capture"]
reason = "stuck-at capture: the tester holds the functional inputs and rst_n steady over the whole capture cycle and the reset synchronisers are bypassed (X-6)"

# OUTPUT PADS AT THE BOARD LOAD
[[timing.macro_pin]]
name = ["u_pad_adc_sclk/pad", "u_pad_adc_cnv/pad", "u_pad_olink_*/pad", "u_pad_scan_out*/pad"]
reason = "the 10 pF board load (Kermesite-CRIC requirements, Pinout) exceeds the output pad's Liberty max_capacitance (2.1 pF slow) and max_transition (1.2 ns), though the pad's delay tables reach it; the pins are held to the tables' range"
