# ECO PROCEDURES
# Parasitics and routing procedures of an ECO stage on a routed database, sourced after common.tcl.
# The ECO rounds (flow/eco.tcl) and the hold stage (flow/hold_eco.tcl) source this file.
# Globals that the procedures read: block, eco_name, eco_parasitics, lines, before, route_threads,
# route_attempts, antenna_ratio_margin, antenna_rounds.

# PARASITICS
# Unchanged nets keep sign-off's extraction. Nets that the repair creates or changes are estimated from
# placement, with the platform's layer RC scaled towards that extraction. On the first routed layout three
# long two-pin nets (483 to 940 um) had 1.37 to 1.50 times the platform's wire capacitance at max RC, so
# 1.22 to 1.34 at nominal; 1.25 is taken, with the 1.12 and 0.88 that sign-off applies for max and min RC.
# Cut resistances are sign-off's: 20 ohm for Via1 to Via4.
set rc_platform {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set rc_signal {2.07259E-03 1.73072E-04}
set rc_clock {2.48603E-03 1.44812E-04}
set via_resistance 20.0E-3                      ;# kohm
proc set_correlated_rc {nominal_scale} {
  global rc_platform rc_signal rc_clock via_resistance
  foreach {corner corner_scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} {
    set scale [expr {$nominal_scale * $corner_scale}]
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10 -corner $corner
    foreach {layer resistance capacitance} $rc_platform {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
    set_wire_rc -signal -resistance [lindex $rc_signal 0] -capacitance [expr {[lindex $rc_signal 1] * $scale}] \
      -corner $corner
    set_wire_rc -clock -resistance [lindex $rc_clock 0] -capacitance [expr {[lindex $rc_clock 1] * $scale}] \
      -corner $corner
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance $via_resistance -corner $corner
    }
  }
}
set rc_nominal_scale 1.25
proc load_parasitics {} {
  global corners eco_parasitics
  estimate_parasitics -placement
  foreach corner [lmap corner $corners { lindex $corner 0 }] {
    read_spef -corner $corner $eco_parasitics/$corner.spef
  }
}
# PARASITICS AFTER A REPAIR
# repair_timing leaves a placement estimate on every net that it touched, also where it restored the
# netlist. Probe-15a, on pass-14's hold stage: repair_timing -hold inserted a buffer after
# gen_station[2].u_bank.sram_din[37]_reg/Q and restored it; the net kept a 55.81 fF placement estimate in
# place of sign-off's 35.27 fF, the stage read the path at +0.0803 ns and counted it repaired, and sign-off
# read +0.0233 ns on the final layout. sram_din[53]_reg/D and sram_addr[6]_reg/D went the same way
# (sign-off 0.0469 ns, 0.0491 ns). So sign-off's SPEF is read again after each repair, and only the nets
# of new or resized cells, whose SPEF is stale or missing, keep a placement estimate.
# The caller records every cell's master in before (record_cells) ahead of the repair.
proc changed_cell_nets {} {
  global block before
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}
# The database escapes the brackets of instance names; the timer's names have none.
proc timing_net {db_name} {
  set net [sta::find_net [string map {\\ {}} $db_name]]
  if {$net eq "NULL" || $net eq ""} {
    error "no timing net for $db_name"
  }
  return $net
}
proc reload_parasitics_after_repair {} {
  load_parasitics
  set nets [changed_cell_nets]
  foreach name $nets {
    est::estimate_parasitic_net [timing_net $name]
  }
  puts "parasitics read again; nets of new or resized cells estimated from placement: [llength $nets]"
  return [llength $nets]
}

# DETAILED ROUTING
# A pin of an untouched cell beside a new one can lose its access point: detailed_route then stops with
# DRT-1231. The nets of such cells are taken up and routed again, and the route is repeated.
set route_attempts 3
proc reroute_cell_nets {pins} {
  global block
  global_route -start_incremental
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "pin $pin: no such cell"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 1}] $y
    $inst setLocation $x $y
  }
  global_route -end_incremental
}
# CLOCK NETS WITH A NON-DEFAULT RULE
# The detailed router reads a routed net back from the database without its rule's taper state: in
# run pass-11's ECO round 1 it dropped the Metal3 segment that follows a tapered pin access on 4 of the
# 12 nets with rule clock_double (clk_trunk_0_out, DEF Metal3 ( 852480 375060 ) to ( 960960 * ), lost),
# and sign-off's extraction found those nets open. Before each detailed route their wires are removed,
# and the router routes them again from their guides under the rule, as in the route stage.
proc unroute_rule_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend names [$net getName]
    }
  }
  puts "wires removed on [llength $names] nets with a non-default rule: $names"
}
proc route_detailed {} {
  global route_attempts route_threads report_dir eco_name
  set_thread_count $route_threads
  unroute_rule_nets
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {![llength $pins]} {
      error $message
    }
    puts "detailed route attempt $attempt: [llength $pins] pins without access point, their cells' nets routed again"
    reroute_cell_nets [lsort -unique $pins]
  }
  error "detailed route: pins without access point after $route_attempts attempts"
}
# ANTENNAS AFTER ROUTING
# repair_antennas on global routes alone left 32 nets over the ratio after run pass-2's reroute.
# As in the routing stage: diodes by the routed wires and a reroute, while the checker still finds one.
# Each reroute costs the router's first passes on the whole chip, so a first round of two can leave its
# antennas to the second (ECO_ANTENNA_ROUNDS=0), which always follows it in the flow.
set antenna_ratio_margin 30                     ;# %, as at global route
# repair_antennas checks a net that has no wire yet on ROUTED wires that it builds from the net's
# global-route guides, and leaves them in the database. The detailed router takes every wire that it
# finds as initial routing, which its first three iterations do not rip up. In ECO round 2 of run pass-7
# that made the first detailed route start from 43,269 violations (45 min), against 763 (16 min) for the
# antenna reroute after it; a probe of round 1 on pass-9's routed database found 2,454 of 2,602 unwired
# nets wired so. Those wires are removed again after the repair, so that the router routes the nets.
proc unwired_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc repair_antennas_on_routes {} {
  global antenna_ratio_margin lines
  set unwired [unwired_nets]
  repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
  set removed 0
  foreach net $unwired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "antenna repair: guide wires removed again on $removed of [llength $unwired] unwired nets"
  lappend lines "antenna repair: guide wires removed again on $removed of [llength $unwired] unwired nets"
}
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
proc repair_routed_antennas {} {
  global antenna_rounds antenna_ratio_margin report_dir eco_name lines
  set round 0
  while {1} {
    set violations [check_antennas -report_file $report_dir/${eco_name}_antenna_$round.rpt]
    puts "antenna round $round: $violations violating nets"
    lappend lines "antenna round $round: $violations violating nets"
    if {$violations == 0 || $round >= $antenna_rounds} {
      return
    }
    repair_antennas_on_routes
    route_detailed
    incr round
  }
}

# NOTHING TO REPAIR
# A round whose repair added, removed or resized no cell keeps its routing: a detailed route of the
# whole chip costs its first passes again (about 20 min at 116,000 cells), so it is not run for nothing.
# The caller records every cell's master and location in before (record_cells) ahead of the repair.
proc record_cells {} {
  global block before
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
proc count_changed_cells {} {
  global block before
  set changed 0
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lappend names $name
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  set removed [expr {[dict size $before] - [llength $names]}]
  return [expr {$changed + abs($removed)}]
}
# New cells (hold buffers kept), resized cells and removed cells since record_cells.
proc changed_cell_counts {} {
  global block before
  set new 0
  set resized 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr new
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      incr kept
    }
  }
  return [list $new $resized [expr {[dict size $before] - $kept - $resized}]]
}

# LEGALISATION
# Unchanged cells are locked around the legalisation, so that only new and resized cells move.
proc lock_placed_cells {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc legalise_changed_cells {locked} {
  global before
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
}
# Incremental global routing tracks every edit since it started: nets that the repair created get guides
# only so. Each new, resized or moved cell is also nudged by one site and back, and its old wires are
# removed. Returns the counts of changed cells and of nets whose wires were removed.
proc release_changed_cells {} {
  global block before
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set touched 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && \
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setLocation $x $y
  }
  return [list $changed $touched]
}
