source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/weak_drivers.tcl

# FINAL ECO STAGE
# The last ECO on the routed database, after the hold stage, in one routing pass:
# 1. Clock leaf repeaters. A register clock pin far from the driver of its leaf net gets a repeater
#    halfway along. The tree stage clusters leaves by the placement it is given, and global placement
#    leaves a few registers far from the rest of their gate's registers. In run pass-17
#    u_core.u_engine.bus_addr[17]_reg sat 1,117 um from its leaf driver; sign-off's clock check on ECO
#    round 1's database read 232.17 ps of clock-pin slew there at the typical corner, against 150 ps, and
#    it was the only pin over. The next farthest register clock pins, 687 to 747 um away, were under.
# 2. Setup repair on sign-off's extraction of ECO round 2's database, with a margin, weak drivers buffered. ECO round 2 repairs on
#    estimates for the nets that it changes: in run pass-17 it read +0.001 ns at the slow corner, and
#    sign-off's extraction of its database read -0.021 ns (gen_station[2].u_sta_timer.rs_req_reg/D) and
#    -0.005 ns (u_engine.gen_refresh_lane[0].lane_part[17]_reg/D).
# 3. Hold repair again, as in the hold stage, for what the two steps above change.
set eco_input [expr {[info exists ::env(FINAL_ECO_INPUT)] ? $::env(FINAL_ECO_INPUT) : "$build_dir/5_5_hold.odb"}]
set eco_output [expr {[info exists ::env(FINAL_ECO_OUTPUT)] ? $::env(FINAL_ECO_OUTPUT) : \
  "$build_dir/5_6_final_eco.odb"}]
set eco_parasitics [expr {[info exists ::env(FINAL_ECO_PARASITICS)] ? $::env(FINAL_ECO_PARASITICS) : \
  "$build_dir/hold_parasitics/parasitics"}]
set eco_name [file rootname [file tail $eco_output]]

# Register clock pins farther than this from their net's driver, Manhattan, get a repeater (run pass-17,
# above: the one pin over the slew limit at 1,117 um, the pins under it at 747 um and less).
set leaf_distance_limit_um 800
set repeater_master sg13g2_buf_16               ;# the tree's own buffer
# Setup margin over the estimate-to-extraction gap of run pass-17's ECO round 2 (0.022 ns, above).
set setup_margin 0.05
set hold_margin 0.05                            ;# ns, as in the ECO rounds and the hold stage
set route_threads 10
set route_attempts 3
if {[info exists ::env(FLOW_THREADS)]} {
  set route_threads $::env(FLOW_THREADS)
  set_thread_count $::env(FLOW_THREADS)
}

read_db $eco_input
read_kit 0
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set lines {}

# EXCEPTIONS FOR REPAIR
# As in the ECO rounds and the hold stage (flow/eco.tcl, flow/hold_eco.tcl).
set_false_path -hold -to [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -from [get_ports adc_sdo*]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# PARASITICS
# Sign-off's extraction for unchanged nets, read again after each repair; nominal layer RC for the nets
# of new or resized cells, as in the hold stage.
set_correlated_rc 1.0
load_parasitics
proc slack_line {tag} {
  global setup_corner
  return [format "%-34s %10.3f %10.2f %10.3f %10.3f" $tag [sta::worst_slack -max -scene $setup_corner] \
    [sta::total_negative_slack -max -scene $setup_corner] [sta::worst_slack -min -scene fast_1p32V_m40C] \
    [sta::worst_slack -min -scene $setup_corner]]
}
proc add_line {tag} {
  global lines
  lappend lines [slack_line $tag]
  puts [lindex $lines end]
}
lappend lines [format "%-34s %10s %10s %10s %10s" step setup_ns tns_ns hold_fast_ns hold_slow_ns]
add_line "func, sign-off extraction"

# FAR REGISTER CLOCK PINS
# Register clock pins as the timer finds them (flops, lockup latches, SRAMs); clock gates are tree cells.
set register_clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  dict set register_clock_pins [[sta::sta_to_db_pin $pin] getId] 1
}
proc is_register_clock_pin {iterm} {
  return [dict exists $::register_clock_pins [$iterm getId]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc manhattan_um {a b} {
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::block getDefUnits])}]
}
proc far_clock_pins {limit_um} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_register_clock_pin $iterm] && [manhattan_um $driver $iterm] > $limit_um} {
        lappend found [list $iterm $driver $net]
      }
    }
  }
  return $found
}

# REPEATERS
# Each far pin gets its own net behind a repeater at the midpoint between its driver and the pin.
proc insert_repeater {iterm driver net index} {
  global block repeater_master
  set name clock_leaf_$index
  set master [[ord::get_db] findMaster $repeater_master]
  set repeater [odb::dbInst_create $block $master $name]
  if {$repeater eq "NULL"} {
    error "clock leaf repeater $name: the name is taken"
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$iterm getAvgXY] ok px py
  $repeater setLocation [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]
  $repeater setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  $iterm disconnect
  $iterm connect $out
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $out
  return $repeater
}

set far [far_clock_pins $leaf_distance_limit_um]
lappend lines "register clock pins over $leaf_distance_limit_um um from their driver: [llength $far]"
foreach entry $far {
  lassign $entry iterm driver net
  lappend lines [format "  %s/%s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [manhattan_um $driver $iterm] [[$driver getInst] getName]]
}

# REPAIR
# Fill cells out; unchanged cells locked around the legalisation, as in the hold stage.
remove_fillers
set locked [lock_placed_cells]
record_cells
global_route -start_incremental
# Fill-cell removal through odb leaves est's parasitics inconsistent (EST-0104, flow/hold_eco.tcl).
load_parasitics
set index 0
foreach entry $far {
  lassign $entry iterm driver net
  insert_repeater $iterm $driver $net $index
  incr index
}
reload_parasitics_after_repair
add_line "clock leaf repeaters: [llength $far]"
# As in the ECO rounds (flow/eco.tcl): sizing, one buffer behind each weak driver on a path under the margin,
# sizing again. At commit 8c88995 (sizing alone, nominal layer RC) the stage read +0.036 ns and sign-off
# -0.0007 ns at gen_station[2].u_sta_timer.rs_req_reg/D, whose path keeps an sg13g2_nand4_1 into 50.9 fF
# (0.94 ns slew) and an sg13g2_xnor2_1 into 61.8 fF (0.82 ns): cells with no larger size. Setup repair
# estimates new and resized cells' nets at the ECO rounds' 1.25 of nominal layer RC, hold repair at 1.0.
set_correlated_rc $rc_nominal_scale
reload_parasitics_after_repair
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_buffering
reload_parasitics_after_repair
add_line "repair_timing -setup, margin $setup_margin"
set weak_slack_limit $setup_margin
set weak_count [buffer_weak_drivers $setup_corner $eco_name]
reload_parasitics_after_repair
add_line "$weak_count weak drivers buffered"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -skip_buffering
reload_parasitics_after_repair
add_line "repair_timing -setup again"
set_correlated_rc 1.0
reload_parasitics_after_repair
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
reload_parasitics_after_repair
add_line "repair_timing -hold, margin $hold_margin"
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
reload_parasitics_after_repair
add_line "test mode, hold repair"
set_case_analysis 0 [get_ports test_mode]
add_line "func again"
report_checks -path_delay max -scenes $setup_corner -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {cap slew fanout} -digits 4 > $report_dir/${eco_name}_setup.rpt
report_checks -path_delay min -scenes fast_1p32V_m40C -sort_by_slack -group_path_count 5 \
  -format full_clock_expanded -fields {cap slew fanout} -digits 4 > $report_dir/${eco_name}_hold.rpt
lassign [changed_cell_counts] new_cells resized_cells removed_cells
lappend lines "new cells: $new_cells; resized cells: $resized_cells; removed cells: $removed_cells"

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
  lappend lines "no cell added, removed or resized: routing kept"
  report_to ${eco_name}.rpt {*}$lines
  puts [join $lines \n]
  exit 0
}

# LEGALISATION AND ROUTING
legalise_changed_cells $locked
lassign [release_changed_cells] changed touched
global_route -end_incremental
set index 0
foreach entry $far {
  lassign $entry iterm driver net
  set repeater [$block findInst clock_leaf_$index]
  lappend lines [format "  clock_leaf_%d: %.1f um from the driver, %.1f um from the pin" $index \
    [manhattan_um $driver [$repeater findITerm A]] [manhattan_um [$repeater findITerm X] $iterm]]
  incr index
}
set unrouted [llength [unwired_nets]]
lappend lines "new, resized or moved cells: $changed; wires removed on $touched nets; nets without wires: $unrouted"
repair_antennas_on_routes
route_detailed
repair_routed_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $eco_output

# CHECK
# No register clock pin is left over the limit.
set left [far_clock_pins $leaf_distance_limit_um]
lappend lines "register clock pins over $leaf_distance_limit_um um after the stage: [llength $left]"
report_to ${eco_name}.rpt {*}$lines
puts [join $lines \n]
if {[llength $left]} {
  error "final ECO stage: [llength $left] register clock pins still over $leaf_distance_limit_um um"
}
