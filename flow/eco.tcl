source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/5_2_route.odb
read_kit 0
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_flow_rc
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
# With three corners in one session a forwarded clock's latency mixes them (adc_sclk read 10.4 ns at
# the fast corner), so repair would chase hold misses that do not exist. The forwarded-clock ports get
# fixed delay at global route and are judged by sign-off one corner at a time.
set forwarded_outputs [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -to $forwarded_outputs
set_false_path -hold -from [get_ports adc_sdo*]
set block [ord::get_db_block]
set rcx_rules $platform_dir/rcx_patterns.rules
set route_threads 13

# EXTRACTED TIMING
proc extract_routed {} {
  global rcx_rules build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
}

proc slack_figures {} {
  global setup_corner
  return [list [sta::worst_slack -max -scene $setup_corner] [sta::worst_slack -min -scene fast_1p32V_m40C] \
    [sta::worst_slack -min -scene $setup_corner]]
}

# ECO ROUND
# Fill cells out, repair on the routed extraction, legalise only the new and resized cells, and
# reroute the nets whose pins moved. Unchanged cells are locked around the legalisation.
set setup_margin 0.0
set hold_margin 0.03                            ;# ns
proc eco_round {round} {
  global block setup_margin hold_margin report_dir route_threads
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  foreach inst $locked {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "eco round $round: wires removed on $touched nets"
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  set_thread_count $route_threads
  detailed_route -output_drc $report_dir/eco_drc_$round.rpt -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $build_dir/5_3_eco.odb
}

# ROUNDS
# Rounds of repair and rerouting; ECO_ROUNDS=0 extracts and reports only.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set lines [list [format "%-8s %12s %12s %12s" round setup_ns hold_fast_ns hold_slow_ns]]
# The database is written before any extraction and after each reroute: extract_parasitics drops the
# router's patches, and a database written after it breaks minimum-area rules (15,000 markers on Metal2).
write_db $build_dir/5_3_eco.odb
for {set round 0} {$round <= $eco_rounds} {incr round} {
  extract_routed
  lassign [slack_figures] setup hold_fast hold_slow
  lappend lines [format "%-8d %12.3f %12.3f %12.3f" $round $setup $hold_fast $hold_slow]
  if {($setup >= 0 && $hold_fast >= 0 && $hold_slow >= 0) || $round == $eco_rounds} {
    break
  }
  eco_round $round
}
check_placement -verbose

report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/eco_setup.rpt
report_checks -path_delay min -scenes fast_1p32V_m40C -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/eco_hold.rpt
lappend lines "" "func mode, OpenRCX extraction (nominal rules) at every corner, slack before each round"
report_to eco.rpt {*}$lines
puts [join $lines \n]
