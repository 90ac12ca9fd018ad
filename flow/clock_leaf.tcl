source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# CLOCK LEAF STAGE
# The last ECO on the routed database, after the hold stage: a register clock pin far from the driver of
# its leaf net gets a repeater halfway along. The tree stage clusters leaves by the placement it is given,
# and global placement leaves a few registers far from the rest of their gate's registers. In run pass-17
# u_core.u_engine.bus_addr[17]_reg sat 1,117 um from its leaf driver; sign-off's clock check on ECO round
# 1's database read 232.17 ps of clock-pin slew there at the typical corner, against 150 ps, and it was
# the only pin over. The next farthest register clock pins, 687 to 747 um from their drivers, were under.
set eco_input [expr {[info exists ::env(CLOCK_LEAF_INPUT)] ? $::env(CLOCK_LEAF_INPUT) : "$build_dir/5_5_hold.odb"}]
set eco_output [expr {[info exists ::env(CLOCK_LEAF_OUTPUT)] ? $::env(CLOCK_LEAF_OUTPUT) : \
  "$build_dir/5_6_clock_leaf.odb"}]
set eco_name [file rootname [file tail $eco_output]]

# Register clock pins farther than this from their net's driver, Manhattan, get a repeater (run pass-17,
# above: the one pin over the slew limit at 1,117 um, the pins under it at 747 um and less).
set leaf_distance_limit_um 800
set repeater_master sg13g2_buf_16               ;# the tree's own buffer
set route_threads 10
set route_attempts 3
if {[info exists ::env(FLOW_THREADS)]} {
  set route_threads $::env(FLOW_THREADS)
  set_thread_count $::env(FLOW_THREADS)
}

read_db $eco_input
read_kit 0
# Shift mode clocks every register from clk, so the timer finds every register clock pin.
set ::clock_tree_built 1
read_mode_sdc shift
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set lines {}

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

# NOTHING TO REPAIR: the database is written unchanged.
if {![llength $far]} {
  write_db $eco_output
  lappend lines "no repeater: routing kept"
  report_to ${eco_name}.rpt {*}$lines
  puts [join $lines \n]
  exit 0
}

# INSERTION, LEGALISATION AND ROUTING
# As in the hold stage: fill cells out, unchanged cells locked, incremental global route of the new nets.
remove_fillers
set locked [lock_placed_cells]
record_cells
global_route -start_incremental
set index 0
foreach entry $far {
  lassign $entry iterm driver net
  insert_repeater $iterm $driver $net $index
  incr index
}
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
lappend lines "new or moved cells: $changed; wires removed on $touched nets; nets without wires: $unrouted"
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
  error "clock leaf stage: [llength $left] register clock pins still over $leaf_distance_limit_um um"
}
