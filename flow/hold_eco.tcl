source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# HOLD STAGE
# The last ECO on the routed database: hold repair on sign-off's extraction of ECO round 2's database,
# in func mode and in the test modes. ECO round 2 repairs on estimates for the nets that it changes:
# run pass-13's round 2 estimated +0.051 ns at the fast corner in test mode, and sign-off's extraction
# of the final layout found -0.032 ns at scan_in[2] to gen_station[2].u_bank.sram_din[23]_reg/SCD
# (shift and capture, fast corner). On that extraction this stage's constraints give the same
# -0.0318 ns (probe on pass-13's final database). Setup is not repaired here; hold repair keeps
# setup slack above the setup margin in func mode.
set eco_input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "$build_dir/5_4_eco.odb"}]
set eco_output [expr {[info exists ::env(HOLD_OUTPUT)] ? $::env(HOLD_OUTPUT) : "$build_dir/5_5_hold.odb"}]
set eco_parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : \
  "$build_dir/hold_parasitics/parasitics"}]
set eco_name [file rootname [file tail $eco_output]]
set fast_corner fast_1p32V_m40C
set typ_corner typ_1p20V_25C

read_db $eco_input
read_kit 0
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set route_threads 10
# FLOW_THREADS pins the stage's thread counts, for a trial run beside another run on the machine.
if {[info exists ::env(FLOW_THREADS)]} {
  set route_threads $::env(FLOW_THREADS)
  set_thread_count $::env(FLOW_THREADS)
}

# EXCEPTIONS FOR REPAIR
# As in the ECO rounds (flow/eco.tcl): forwarded-clock ports are judged by sign-off one corner at a time,
# and hold from scan_in, which the test modes time, is put back; its setup belongs to the 50 ns scan period.
set_false_path -hold -to [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -from [get_ports adc_sdo*]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# ESTIMATES FOR THE NETS THAT THE REPAIR CHANGES
# Layer RC at nominal, not at the ECO rounds' 1.25 (rc_nominal_scale, flow/eco_common.tcl), which was
# fitted to long two-pin nets for setup. repair_timing -hold restores a buffer when the driver's slew after
# the insertion, from the estimate, exceeds 1.20 times the slew before it, from the SPEF (OpenROAD
# RepairHold, public source). Probe-15a dry runs on pass-14's 5_4_eco.odb, reading the SPEF again after
# each repair: at 1.25 a second repair restored all 3 buffers again (3 endpoints under the margin);
# at 1.0 the buffer at gen_station[2].u_bank.u_sram/A_DIN[37] was kept (0.2725 ns) and 1 endpoint was left.
set hold_rc_nominal_scale 1.0
set_correlated_rc $hold_rc_nominal_scale
load_parasitics

# FIGURES
# Worst hold slack at each corner, worst setup slack at the slow corner, and the number of hold endpoints
# under the margin at the fast corner, for the mode state that is set.
set setup_margin 0.0
set hold_margin 0.05                            ;# ns, as in the ECO rounds
# Repairs per mode, each on sign-off's SPEF read again: probe-15a's dry run at nominal layer RC went from
# 19 endpoints under the margin to 2 after one repair and 1 after two.
set hold_repair_rounds 3
proc hold_endpoints_under {margin} {
  global report_dir eco_name fast_corner
  set file $report_dir/${eco_name}_count.tmp
  report_checks -path_delay min -scenes $fast_corner -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -format end > $file
  set channel [open $file]
  set count [regexp -all -line {\((VIOLATED|MET)\)$} [read $channel]]
  close $channel
  file delete $file
  return $count
}
proc figure_line {tag} {
  global setup_corner typ_corner fast_corner hold_margin
  return [format "%-26s %9.3f %9.3f %9.3f %9.3f %9d" $tag [sta::worst_slack -max -scene $setup_corner] \
    [sta::worst_slack -min -scene $fast_corner] [sta::worst_slack -min -scene $typ_corner] \
    [sta::worst_slack -min -scene $setup_corner] [hold_endpoints_under $hold_margin]]
}
proc add_line {tag} {
  global lines
  lappend lines [figure_line $tag]
  puts [lindex $lines end]
}
set lines [list [format "%-26s %9s %9s %9s %9s %9s" state setup_ns hold_fast hold_typ hold_slow \
  "under_${hold_margin}"]]
add_line "func, sign-off extraction"
set_case_analysis 1 [get_ports test_mode]
add_line "test, sign-off extraction"
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $report_dir/${eco_name}_hold_test_before.rpt
set_case_analysis 0 [get_ports test_mode]

# REPAIR
# Fill cells out; unchanged cells locked. Func mode first, then the test-mode state of the ECO rounds
# (test_mode set, scan_en free), which covers shift and capture.
remove_fillers
set locked [lock_placed_cells]
record_cells
global_route -start_incremental
# Fill-cell removal through odb leaves est's parasitics inconsistent (EST-0104 in repair_timing on the
# first run of this stage): they are loaded again.
load_parasitics
# Each round's figures are read after sign-off's SPEF is loaded again, not on the repair's own estimates.
# Rounds stop when no endpoint is under the margin, or when a round leaves as many as before it.
proc repair_hold_in_rounds {mode} {
  global hold_margin setup_margin hold_repair_rounds
  set under [hold_endpoints_under $hold_margin]
  for {set round 1} {$round <= $hold_repair_rounds && $under > 0} {incr round} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    puts "$mode, hold repair $round, on the repair's own estimates: [figure_line $mode]"
    reload_parasitics_after_repair
    add_line "$mode, hold repair $round"
    set previous $under
    set under [hold_endpoints_under $hold_margin]
    if {$under >= $previous} {
      break
    }
  }
}
repair_hold_in_rounds func
set_case_analysis 1 [get_ports test_mode]
repair_hold_in_rounds test
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $report_dir/${eco_name}_hold_test.rpt
set_case_analysis 0 [get_ports test_mode]
add_line "func again"
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $report_dir/${eco_name}_hold.rpt
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $report_dir/${eco_name}_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_name}_electrical.rpt
# Counted before fill cells are placed again.
lassign [changed_cell_counts] new_cells resized_cells removed_cells
lappend lines "" "hold buffers kept (new cells): $new_cells; resized cells: $resized_cells; removed cells: $removed_cells"

# HOLD_DRY_RUN=1 stops after the repair and its reports, for judging a change before rerouting.
if {[info exists ::env(HOLD_DRY_RUN)] && $::env(HOLD_DRY_RUN)} {
  report_to ${eco_name}_dry.rpt {*}$lines
  exit 0
}

# NOTHING TO REPAIR: routing kept.
if {[count_changed_cells] == 0} {
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  write_db $eco_output
  lappend lines "" "no cell added, removed or resized: routing kept"
  report_to ${eco_name}.rpt {*}$lines
  exit 0
}

# LEGALISATION AND ROUTING
legalise_changed_cells $locked
lassign [release_changed_cells] changed touched
global_route -end_incremental
# Legalisation and incremental routing remove some wires themselves (trial pass-14a, the first full run of this stage:
# 0 removed here, 36 nets unwired), so the nets to route are counted after both.
set unrouted [llength [unwired_nets]]
puts "new, resized or moved cells: $changed; wires removed here on $touched nets; nets without wires: $unrouted"
repair_antennas_on_routes
route_detailed
repair_routed_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $eco_output

lappend lines "" "sign-off's SPEF for unchanged nets, read again after each repair;" \
  "placement estimates at $hold_rc_nominal_scale of nominal layer RC for the nets of new or resized cells" \
  "new, resized or moved cells: $changed" "nets routed again: $unrouted"
report_to ${eco_name}.rpt {*}$lines
puts [join $lines \n]
