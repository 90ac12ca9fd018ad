source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/4_1_tree.odb
read_kit 0
set_flow_rc
# CLOCK WIRES
# The platform's clock wire resistance (2.49 ohm/um) is 1.6 to 3.9 times that of the Metal3 to Metal5 tracks that clock
# nets are routed on. On pass-7's final database, slow corner, the clock report read 3.802/0.439 ns (insertion/
# skew) with it, 3.626/0.537 ns with Metal4's RC, 3.446/0.619 ns with Metal5's, against 3.641/0.585 ns on
# sign-off's extraction. There the latest sink (3.641 ns) sat behind 0.745 ns of balance delay cells: the
# platform's RC made wire-heavy branches look late, and the others were delayed to match them.
# The balance reads Metal4's RC.
set clock_wire_layer Metal4
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# BRANCH BALANCING
# The tree builder balances each leaf net alone, so branches below fewer gate levels or nearer the
# centre arrive early. Each branch driver gets delay cells ahead of it, up to the latest sink of the
# chip less a margin, counted once for every driver above it. Shift mode clocks every register from
# clk, the host domain through the test clock mux, as the insertion limit counts them.
set ::clock_tree_built 1
read_mode_sdc shift
estimate_parasitics -placement
set branch_drivers [list [$block findInst clk_trunk_end]]
foreach inst [$block getInsts] {
  if {[string match *_driver [$inst getName]]} {
    lappend branch_drivers $inst
  }
}

set balance_margin 0.15                        ;# ns below the latest sink: delay cells with their loads run longer than the table
set balance_minimum 0.10                        ;# ns, the smallest delay worth a cell
# Delays at the slow corner as placed with their loads: about 0.1 ns over the Liberty table at its lightest load.
# sg13g2_buf_2 is the finest step: with 0.30 ns the smallest, leaves up to 0.30 ns early got nothing, and on
# run pass-6's final layout four resampler registers so left were the earliest sinks (skew 0.627 ns).
# Its Liberty delay at the slow corner is 0.13 ns into 20 fF.
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.38 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.12}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The test clock mux passes clk on A1.
proc clock_input_of {inst} {
  foreach pin {A CLK A1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Drivers above a sink, nearest first.
proc drivers_above {iterm} {
  global branch_drivers
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst in $branch_drivers} {
      lappend found $inst
    }
    set input [clock_input_of $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $found
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# LATEST SINK BELOW EACH DRIVER
set latest_below {}
set latest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_*lgcp* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {CLK A_CLK GATE_N} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set above [drivers_above $iterm]
    if {![llength $above]} {
      continue
    }
    set arrival [pin_arrival $iterm]
    set latest [expr {max($latest, $arrival)}]
    foreach driver $above {
      if {![dict exists $latest_below $driver] || [dict get $latest_below $driver] < $arrival} {
        dict set latest_below $driver $arrival
      }
    }
  }
}

# DELAY CELLS
# A chain of delay cells between a clock pin and the net that reaches it, beside the pin's cell.
proc insert_delay {iterm delay prefix} {
  global block delay_cells
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set box [$inst getBBox]
  set count 0
  set added 0.0
  foreach {cell cell_delay} $delay_cells {
    while {$added + $cell_delay <= $delay} {
      set name ${prefix}_delay_$count
      set dly [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      $dly setLocation [$box xMin] [$box yMin]
      $dly setPlacementStatus PLACED
      [$dly findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$dly findITerm X] connect $net
      set added [expr {$added + $cell_delay}]
      incr count
    }
  }
  if {$count} {
    # The trunk's last buffer is dont_touch against repair, not against this edit.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  return [list $count $added]
}

# USEFUL SKEW
# A branch whose registers launch the slowest paths, while the paths into them have slack to spare,
# is balanced to a target earlier by a set advance; every driver and register below it keeps that
# advance. The residual registers launch the refresh sum into each station's bus_din register: on run
# pass-7 (sign-off's extraction after ECO round 1) those paths failed by up to 0.483 ns at 40 endpoints,
# while the paths into the residual registers kept 1.38 ns. An advance of 0.30 ns took global route from -0.613 to -0.098 ns (trial-8a), but
# left the residual registers 0.76 ns before the latest sink after the tree, over the specification's 0.6 ns
# skew. With the finer delay step above, 0.20 ns gave -0.353 ns at global route and 0.389 ns of skew after
# the tree (trial-8d); 0.25 ns is set.
set launch_advance [dict create u_core.u_engine.u_residual_gate.u_cell_driver 0.25]
proc advance_below {drivers} {
  global launch_advance
  set advance 0.0
  foreach driver $drivers {
    set name [$driver getName]
    if {[dict exists $launch_advance $name]} {
      set advance [expr {max($advance, [dict get $launch_advance $name])}]
    }
  }
  return $advance
}
foreach name [dict keys $launch_advance] {
  if {[$block findInst $name] eq "NULL"} {
    error "useful skew: no branch driver $name"
  }
}

# BRANCHES, TOP DOWN
set target [expr {$latest - $balance_margin}]
set inserted {}
set lines [list [format "%-72s %10s %10s %6s" driver latest_ns delay_ns cells]]
set order [lsort -real -index 1 [lmap driver [dict keys $latest_below] {
  list $driver [pin_arrival [$driver findITerm A]]
}]]
foreach entry $order {
  set driver [lindex $entry 0]
  set above [lrange [drivers_above [$driver findITerm A]] 0 end]
  set upstream 0.0
  foreach ancestor $above {
    if {[dict exists $inserted $ancestor]} {
      set upstream [expr {$upstream + [dict get $inserted $ancestor]}]
    }
  }
  set advance [advance_below [concat [list $driver] $above]]
  set room [expr {$target - $advance - [dict get $latest_below $driver] - $upstream}]
  set result {0 0.0}
  if {$room >= $balance_minimum} {
    set result [insert_delay [$driver findITerm A] $room [$driver getName]]
  }
  dict set inserted $driver [lindex $result 1]
  lappend lines [format "%-72s %10.3f %10.3f %6d" [$driver getName] [dict get $latest_below $driver] \
    [lindex $result 1] [lindex $result 0]]
}
lappend lines "" [format "latest sink before balancing %.3f ns, target %.3f ns (slow corner, placement parasitics)" $latest $target]

# LEAVES
# What the branch delays leave early is taken up at the last clock cell: a net that clocks only
# registers gets delay ahead of its driver, and a register on a net shared with clock cells gets its own.
detailed_placement
estimate_parasitics -placement
set clock_cell_patterns {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_1 sg13g2_mux2_1}
proc is_clock_cell {inst} {
  global clock_cell_patterns
  set master [[$inst getMaster] getName]
  foreach pattern $clock_cell_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
set leaf_lines [list [format "%-72s %10s %10s %6s" "leaf driver or sink" latest_ns delay_ns cells]]
set visited {}
set pending [list [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
set leaf_cells 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set sinks {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_clock_cell $inst]} {
      if {$pin in {A CLK A1}} {
        lappend cells $inst
      }
    } elseif {$pin in {CLK A_CLK GATE_N}} {
      lappend sinks $iterm
    }
  }
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [pin_arrival $iterm])}]
  }
  set driver [[driver_of $net] getInst]
  if {![llength $cells] && [is_clock_cell $driver] && [$driver getPlacementStatus] ne "FIRM"} {
    set room [expr {$target - [advance_below [drivers_above [lindex $sinks 0]]] - $worst}]
    if {$room >= $balance_minimum} {
      lassign [insert_delay [clock_input_of $driver] $room [$driver getName]_leaf] count added
      incr leaf_cells $count
      lappend leaf_lines [format "%-72s %10.3f %10.3f %6d" [$driver getName] $worst $added $count]
    }
    continue
  }
  foreach iterm $sinks {
    set arrival [pin_arrival $iterm]
    set room [expr {$target - [advance_below [drivers_above $iterm]] - $arrival}]
    if {$room >= $balance_minimum} {
      set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
      lassign [insert_delay $iterm $room $name] count added
      incr leaf_cells $count
      lappend leaf_lines [format "%-72s %10.3f %10.3f %6d" $name $arrival $added $count]
    }
  }
}
lappend leaf_lines "" "leaf delay cells: $leaf_cells"
report_to clock_balance.rpt {*}$lines "" {*}$leaf_lines
puts [lindex $lines end]
puts [lindex $leaf_lines end]
detailed_placement
foreach driver [dict keys $inserted] {
  $driver setPlacementStatus FIRM
}
write_db $build_dir/4_2_balance.odb
