# HOLD STAGE: MECHANISM AND CANDIDATE FIX, DRY RUN
# As probe_hold_sequence.tcl up to (b). Then:
# (c) repair_timing -hold in func mode with the resizer's repair_hold and journal traces;
# (e) candidate fix: SPEF read again for unchanged nets, placement estimates kept for the nets of new or
#     resized cells; (f) repair again on those parasitics; (g) reload again; (h) placement estimate of
#     the probe's first net alone, to name the source of the value seen at (c).
# At each point: the probe path, the endpoints under the hold margin at the fast corner.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source /var/cache/cric/exp_hold/probe_common.tcl

set eco_input $::env(HOLD_INPUT)
set eco_parasitics $::env(HOLD_PARASITICS)
set eco_name probe_fix
set fast_corner fast_1p32V_m40C

read_db $eco_input
read_kit 0
set_thread_count $probe_threads
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set_false_path -hold -to [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -from [get_ports adc_sdo*]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
set_correlated_rc $rc_nominal_scale
load_parasitics
set_cmd_units -capacitance fF

set hold_margin 0.05                            ;# ns, hold_eco.tcl
set setup_margin 0.0                            ;# ns, hold_eco.tcl

# Endpoints under the margin at the fast corner, to a file; returns their count.
proc endpoints_under {tag margin} {
  global probe_dir fast_corner
  set file $probe_dir/${tag}_under.rpt
  report_checks -path_delay min -scenes $fast_corner -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -format end > $file
  set channel [open $file]
  set count [regexp -all -line {\((VIOLATED|MET)\)$} [read $channel]]
  close $channel
  return $count
}
proc figures {tag} {
  global setup_corner fast_corner hold_margin
  puts [format "FIGURE %-28s setup_slow %8.4f hold_fast %8.4f under_%s %d" $tag \
    [sta::worst_slack -max -scene $setup_corner] [sta::worst_slack -min -scene $fast_corner] \
    $hold_margin [endpoints_under $tag $hold_margin]]
}
proc probe_setup {tag} {
  global probe_dir setup_corner probe_delay_out probe_endpoint
  report_checks -path_delay max -through [probe_pin $probe_delay_out] -to [probe_pin $probe_endpoint] \
    -scenes $setup_corner -format full_clock_expanded -fields {cap slew fanout} -digits 4 \
    > $probe_dir/${tag}_setup_path.rpt
}

# CANDIDATE FIX
# Nets of cells that are new or have another master since record_cells: their SPEF is stale.
proc changed_cell_nets {} {
  global block before
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}
proc sta_net_of_db_name {name} {
  set plain [string map {\\ {}} $name]
  set net [sta::find_net $plain]
  if {$net eq "NULL" || $net eq ""} {
    error "PROBE FAIL: no timing net for $name"
  }
  return $net
}
# Sign-off's SPEF for unchanged nets, correlated placement estimates for the nets of new or resized cells.
proc load_parasitics_keep_changed {} {
  load_parasitics
  set nets [changed_cell_nets]
  foreach name $nets {
    est::estimate_parasitic_net [sta_net_of_db_name $name]
  }
  puts "PROBE nets of new or resized cells estimated again: [llength $nets]"
}

# (b)
remove_fillers
set locked [lock_placed_cells]
record_cells
global_route -start_incremental
load_parasitics
figures b_reload
probe_point b_reload
probe_setup b_reload

# (c)
set_debug_level RSZ repair_hold 3
set_debug_level RSZ journal 3
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_debug_level RSZ repair_hold 0
set_debug_level RSZ journal 0
figures c_func_repair
probe_point c_func_repair
report_wire_length -net [get_full_name [probe_net [lindex $probe_nets 0]]] -global_route -detailed_route
puts "PROBE new or resized cells: [llength [lmap name [dict keys $before] {}]] recorded; changed nets: [llength [changed_cell_nets]]"

# (e) candidate fix
load_parasitics_keep_changed
figures e_fix_reload
probe_point e_fix_reload

# (f) repair again on the corrected parasitics
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
figures f_fix_repair2
probe_point f_fix_repair2

# (g) reload again
load_parasitics_keep_changed
figures g_fix_reload2
probe_point g_fix_reload2
probe_setup g_fix_reload2

# (h) placement estimate of the probe's first net alone
est::estimate_parasitic_net [probe_net [lindex $probe_nets 0]]
probe_point h_placement_estimate_net
puts "PROBE DONE"
