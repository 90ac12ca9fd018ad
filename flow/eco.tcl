source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# INPUTS
# One ECO round: the routed database, and sign-off's extraction of that database (one SPEF a corner).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/5_2_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/5_3_eco.odb"}]
set eco_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : \
  "$build_dir/route_parasitics/parasitics"}]
set eco_name [file rootname [file tail $eco_output]]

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

# EXCEPTIONS FOR REPAIR
# With three corners in one session a forwarded clock's latency mixes them (adc_sclk read 10.4 ns at
# the fast corner), so repair would chase hold misses that do not exist. The forwarded-clock ports have
# fixed delay from global route and are judged by sign-off one corner at a time.
set_false_path -hold -to [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -from [get_ports adc_sdo*]
# Shift and capture modes time scan_in to the first flop of each chain through the same clock tree.
# Func mode makes those paths false, so hold from scan_in is put back here for repair; setup stays false
# because the tester's 10 ns input delay belongs to the 50 ns scan period.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# REBUFFER CHAINS
# Series chains of single-fanout rebuffer cells come out ahead of repair (flow/rebuffer_chains.tcl).
# They are removed before any parasitics are read and before incremental global routing starts: after
# read_spef, remove_buffers stopped with EST-0104, and inside incremental routing with GRT-0703 (run pass-5).
# Sign-off's SPEF then still holds the merged nets' old part; their neighbours count as changed, so the
# nets are routed again, and the next round's extraction sees them whole.
source $::env(FLOW_DIR)/rebuffer_chains.tcl
source $::env(FLOW_DIR)/weak_drivers.tcl
set chain_cells [rebuffer_chains]
set chain_neighbours {}
# remove_buffers without a matching name strips every buffer, the clock tree too: never call it empty.
if {[llength $chain_cells]} {
  set chain_neighbours [chain_neighbours $chain_cells]
  remove_buffers {*}$chain_cells
}
puts "rebuffer chain cells removed: [llength $chain_cells]"

# PARASITICS
# Unchanged nets keep sign-off's extraction; nets that the repair creates or changes are estimated from
# placement with correlated layer RC (flow/eco_common.tcl).
set_correlated_rc $rc_nominal_scale
load_parasitics

# FIGURES
proc slack_line {tag} {
  global setup_corner
  return [format "%-22s %10.3f %10.2f %10.3f %10.3f" $tag \
    [sta::worst_slack -max -scene $setup_corner] [sta::total_negative_slack -max -scene $setup_corner] \
    [sta::worst_slack -min -scene fast_1p32V_m40C] [sta::worst_slack -min -scene $setup_corner]]
}
set lines [list [format "%-22s %10s %10s %10s %10s" step setup_ns tns_ns hold_fast_ns hold_slow_ns]]
lappend lines [slack_line "sign-off extraction, [llength $chain_cells] chain cells out"]
puts [lindex $lines end]

# CLOCK FANOUT
# The tree stage splits every clock net over the fanout limit; a net that repair leaves over it is split here.
source $::env(FLOW_DIR)/clock_split.tcl

# ECO ROUND
# Fill cells out, repair on sign-off's parasitics, legalise only the new and resized cells, and
# reroute the nets whose pins moved. Unchanged cells are locked around the legalisation.
set setup_margin 0.0
set hold_margin 0.05                            ;# ns, as at the clock tree and global route
remove_fillers
set locked [lock_placed_cells]
record_cells
# The neighbours of the removed rebuffer chains (above) count as changed.
foreach name $chain_neighbours {
  dict unset before $name
}
global_route -start_incremental
puts "clock split buffers: [split_clock_fanout]"
# Edits made through odb leave est's parasitics inconsistent (EST-0104 in repair_design), so they are
# loaded again: the new clock nets are estimated, every other net keeps sign-off's extraction.
load_parasitics
lappend lines [slack_line "clock fanout split"]
puts [lindex $lines end]
# Sign-off's extraction left weak cells driving up to 1 mm of wire (a nand3_1 into 226 fF at 3.0 ns slew).
# A slew margin of half the Liberty limit buffers those nets before setup repair, which does not
# rebuffer them.
set slew_margin 50                              ;# % of the Liberty limit
set cap_margin 20                               ;# %
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
lappend lines [slack_line "repair_design"]
puts [lindex $lines end]
# No buffering: on run pass-5's round-1 database (dry run), setup repair with buffering took the estimate
# from -0.906 ns (TNS -13.68 ns) to -1.415 ns (TNS -90.62 ns) and strung new rebuffer chains; sizing alone
# gave -1.027 ns (TNS -12.75 ns). Long nets are buffered by repair_design above.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_buffering
lappend lines [slack_line "repair_timing -setup"]
puts [lindex $lines end]
# Cells with no larger size that drive long wires on the failing paths get a buffer (flow/weak_drivers.tcl);
# sizing then runs again on the new buffers.
set weak_count [buffer_weak_drivers $setup_corner $eco_name]
lappend lines [slack_line "$weak_count weak drivers buffered"]
puts [lindex $lines end]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_buffering
lappend lines [slack_line "repair_timing -setup again"]
puts [lindex $lines end]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
lappend lines [slack_line "repair_timing -hold"]
puts [lindex $lines end]

# TEST-MODE HOLD
# Shift and capture modes clock the host domain from clk through the test clock mux. The host FIFO's
# Gray pointers then reach their synchronisers' first stage as clk-to-clk paths with no logic, between
# two branches of the tree; func mode times them as a crossing with no hold check. On run pass-6 they
# failed hold in both test modes at sign-off (-0.142 ns at slow, 5 endpoints). test_mode is set here as
# those modes set it (scan_en is already free), hold is repaired once more, and func mode is restored.
# Setup in this state is not judged: host-clock inputs read against clk are meaningless there.
proc hold_line {tag} {
  global setup_corner
  return [format "%-22s %10s %10s %10.3f %10.3f" $tag - - \
    [sta::worst_slack -min -scene fast_1p32V_m40C] [sta::worst_slack -min -scene $setup_corner]]
}
set_case_analysis 1 [get_ports test_mode]
lappend lines [hold_line "test mode"]
puts [lindex $lines end]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
lappend lines [hold_line "test mode, hold repair"]
puts [lindex $lines end]
report_checks -path_delay min -scenes $setup_corner -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $report_dir/${eco_name}_hold_test.rpt
set_case_analysis 0 [get_ports test_mode]
lappend lines [slack_line "func mode again"]
puts [lindex $lines end]
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 3 > $report_dir/${eco_name}_setup.rpt
report_checks -path_delay min -scenes fast_1p32V_m40C -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $report_dir/${eco_name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_name}_electrical.rpt

# ECO_DRY_RUN=1 stops after the repair and its reports, for judging a change before rerouting.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  report_to ${eco_name}_dry.rpt {*}$lines
  puts [join $lines \n]
  exit 0
}

# NOTHING TO REPAIR
# A round whose repair added, removed or resized no cell keeps its routing: a detailed route of the
# whole chip costs its first passes again (about 20 min at 116,000 cells), so it is not run for nothing.
if {[count_changed_cells] == 0} {
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  repair_routed_antennas
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  write_db $eco_output
  lappend lines "" "func mode; sign-off's SPEF" "no cell added, removed or resized: routing kept but for antenna repair"
  report_to ${eco_name}.rpt {*}$lines
  puts [join $lines \n]
  exit 0
}

# LEGALISATION AND ROUTING
# Only new and resized cells move; each new, resized or moved cell loses its wires (flow/eco_common.tcl).
legalise_changed_cells $locked
lassign [release_changed_cells] changed touched
puts "new, resized or moved cells: $changed; wires removed on $touched nets"
global_route -end_incremental
repair_antennas_on_routes
write_db $build_dir/${eco_name}_unrouted.odb
route_detailed

repair_routed_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $eco_output

lappend lines "" "func mode; sign-off's SPEF for unchanged nets, correlated placement estimates for changed nets" \
  "new, resized or moved cells: $changed" "nets rerouted: $touched"
report_to ${eco_name}.rpt {*}$lines
puts [join $lines \n]
