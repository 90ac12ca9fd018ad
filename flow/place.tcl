source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/3_1_global_place.odb
read_kit 0
read_mode_sdc func
set_flow_rc
set_flow_dont_use
# repair_design builds fanout and reset trees of the weakest buffer it may use, and timing repair leaves
# most of them: with sg13g2_buf_1 the reset reached the bank registers through ten levels and missed
# recovery. Without it placed WNS went from -0.481 to -0.216 ns on the same global placement.
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# BANK INTERFACE STRIPS
# SRAM clock to A_DOUT takes 6.4 to 6.7 ns of the 8.33 ns period, so each bank's interface logic,
# the read data registers among it, is moved into a strip along its SRAM's pin edge (Architecture plan,
# Memories) and held there as a fence. Global placement runs before the fences exist: with them it leaves
# the other cells unspread and diverges (GPL-0307).
set bank_strip_depth 40.0
foreach sram [sram_insts] {
  set station [station_of $sram]
  lassign [list [um [[$sram getBBox] xMin]] [um [[$sram getBBox] yMin]] [um [[$sram getBBox] xMax]] [um [[$sram getBBox] yMax]]] sx0 sy0 sx1 sy1
  switch [$sram getOrient] {
    R0 { set strip [list $sx0 [expr {$sy0 - $bank_strip_depth}] $sx1 $sy0] }
    MX { set strip [list $sx0 $sy1 $sx1 [expr {$sy1 + $bank_strip_depth}]] }
    R90 { set strip [list $sx1 $sy0 [expr {$sx1 + $bank_strip_depth}] $sy1] }
    R270 { set strip [list [expr {$sx0 - $bank_strip_depth}] $sy0 $sx0 $sy1] }
  }
  set region [odb::dbRegion_create $block bank_$station]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $strip { dbu $value }]
  set group [odb::dbGroup_create $region bank_$station]
  set prefix "u_core.gen_station\\\[$station\\\].u_bank."
  lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
  foreach inst [$block getInsts] {
    if {$inst eq $sram || [string first $prefix [$inst getName]] != 0} {
      continue
    }
    # Tie cells hold the SRAM's unused pins (207 a bank) and have no timing. Held in the strip, they stack
    # at the pin edge and the legaliser found no site for one (DPL-0017, run pass-5); outside the group it
    # places all of them.
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    $group addInst $inst
    set box [$inst getBBox]
    set x [expr {min(max([um [$box xMin]], $strip_x0), $strip_x1 - [um [$box getDX]])}]
    set y [expr {min(max([um [$box yMin]], $strip_y0), $strip_y1 - [um [$box getDY]])}]
    $inst setLocation [dbu $x] [dbu $y]
  }
}

# ELECTRICAL REPAIR
# scan_en and test_mode are constant in func, and repair_design leaves constant nets alone,
# so their case analysis is lifted while it buffers them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# Setup only: hold waits for the clock tree.
set setup_margin 0.0
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# TIMING REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -scenes fast_1p32V_m40C -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt
set wns [sta::worst_slack -max -scene $setup_corner]
set tns [sta::total_negative_slack -max -scene $setup_corner]

# Worst slack by unit: the endpoint's unit, u_core.NAME or u_core.gen_station[i].NAME
proc unit_of {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^u_core\.(gen_station\[\d+\]\.[^./]+|[^./]+)[./]} $name -> unit]} {
    regsub {gen_station\[\d+\]} $unit {gen_station[*]} unit
    return $unit
  }
  return chip
}
set units {}
foreach path_end [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set unit [unit_of $endpoint]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0.0 0 $endpoint [unit_of $startpoint]]
  }
  lassign [dict get $units $unit] worst total failing worst_end worst_start
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_end $endpoint
    set worst_start [unit_of $startpoint]
  }
  dict set units $unit [list $worst $total $failing $worst_end $worst_start]
}
set lines [list [format "%-24s %9s %10s %8s %-24s %s" unit wns_ns tns_ns failing from_unit worst_endpoint]]
foreach {unit values} [lsort -stride 2 -index {1 0} -real $units] {
  lassign $values worst total failing worst_end worst_start
  lappend lines [format "%-24s %9.3f %10.2f %8d %-24s %s" $unit $worst $total $failing $worst_start $worst_end]
}
lappend lines "" "func mode, $setup_corner, placement parasitics, ideal clocks, scan flops in place"
report_to place_wns_by_unit.rpt {*}$lines
puts [join $lines \n]

# CONGESTION ESTIMATE
# Global route layer adjustments as for the route stage: Metal2 and Metal3 keep room for pin access.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose

# UTILISATION AND SUMMARY
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set lines [list \
  [format "%-40s %12s" item value] \
  [format "%-40s %12d" "placed cells" $cells] \
  [format "%-40s %12.0f" "cell area, um2" $cell_area] \
  [format "%-40s %12.0f" "SRAM area, um2" $macro_area] \
  [format "%-40s %12.0f" "core area, um2" $core_area] \
  [format "%-40s %12.1f" "utilisation (cells + SRAMs) / core, %" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  [format "%-40s %12.3f" "WNS func $setup_corner, ns" $wns] \
  [format "%-40s %12.2f" "TNS func $setup_corner, ns" $tns] \
]
report_to place.rpt {*}$lines
puts [join $lines \n]
report_design_area
