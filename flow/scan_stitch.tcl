source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/3_place.odb
read_kit 0
read_mode_sdc func
set_flow_rc
set block [ord::get_db_block]
set db [ord::get_db]

# FENCES
# The bank strips held the interface logic during placement. Clock, repair and scan cells join no group,
# so the fences are taken down before any of them is added; the placed cells stay where they are.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CELLS
# Kermesite-CRIC requirements, Test: four chains of balanced length, stitched by placement.
set chain_count 4
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Flops grouped by the clock net at their CLK pin: one group for each gate output and one for the root.
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  dict lappend groups [[clock_net_of $inst] getName] $inst
}

# GROUP ORDER
# Groups are taken clockwise round the core centre from the south, where the scan pads are.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set pi [expr {acos(-1)}]
set keyed {}
dict for {net members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set angle [expr {atan2($sum_y / [llength $members] - $centre_y, $sum_x / [llength $members] - $centre_x)}]
  lappend keyed [list [expr {fmod(-$pi / 2 - $angle + 4 * $pi, 2 * $pi)}] $net]
}

# FLOP ORDER
# Inside a group, nearest neighbour from the previous cell of the chain.
proc nearest_first {members start_x start_y} {
  set ordered {}
  set x $start_x
  set y $start_y
  while {[llength $members]} {
    set best -1
    set best_distance Inf
    set index 0
    foreach inst $members {
      lassign [centre_of $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $members $best]
    lappend ordered $inst
    set members [lreplace $members $best $best]
    lassign [centre_of $inst] x y
  }
  return $ordered
}

set start_pad [$block findInst u_pad_scan_in0]
lassign [centre_of $start_pad] x y
set sequence {}
foreach entry [lsort -real -index 0 $keyed] {
  set net [lindex $entry 1]
  set ordered [nearest_first [dict get $groups $net] $x $y]
  lappend sequence {*}$ordered
  lassign [centre_of [lindex $ordered end]] x y
}

# CHAINS
# Consecutive pieces of the sequence with equal flop counts (the first chains take the remainder).
set flop_count [llength $sequence]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
}

# STITCHING
proc net_at {inst pin_name} {
  global block
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin_name]
    $iterm connect $net
  }
  return $net
}

# A lockup latch is transparent while the launching flop's clock is low, so the next flop, on another
# gate's branch with a later clock, still captures the old bit (hold across branches in shift).
proc insert_lockup {name from_inst} {
  global block lockup_master tie_master
  lassign [centre_of $from_inst] x y
  set latch [odb::dbInst_create $block $lockup_master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [net_at $from_inst Q]
  [$latch findITerm GATE_N] connect [clock_net_of $from_inst]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  return [net_at $latch Q]
}

set chain_lines {}
set report_lines [list [format "%-6s %8s %8s %14s" chain flops lockups "clock groups"]]
set lockups_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [net_at [$block findInst u_pad_scan_in$chain] p2c]
  set previous ""
  set lockups 0
  set position 0
  set nets {}
  foreach inst [lindex $chains $chain] {
    if {$previous ne "" && [clock_net_of $previous] ne [clock_net_of $inst]} {
      set source [insert_lockup scan_lockup_${chain}_$lockups $previous]
      lappend chain_lines "$chain $position lockup scan_lockup_${chain}_$lockups"
      incr lockups
    }
    [$inst findITerm SCD] connect $source
    lappend chain_lines "$chain $position flop [$inst getName]"
    dict set nets [[clock_net_of $inst] getName] 1
    set source [net_at $inst Q]
    set previous $inst
    incr position
  }
  set out_pin [[$block findInst u_pad_scan_out$chain] findITerm c2p]
  $out_pin disconnect
  $out_pin connect $source
  lappend report_lines [format "%-6d %8d %8d %14d" $chain $position $lockups [dict size $nets]]
  incr lockups_total $lockups
}

# TIE CELLS LEFT WITHOUT A LOAD
# The RTL tied scan_out low; those tie cells now drive nothing.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# LEGALISATION
global_connect
detailed_placement
check_placement -verbose

write_db $build_dir/4_1_scan.odb

# REPORTS
lappend report_lines "" "lockup latches: $lockups_total (sg13g2_dllrq_1, RESET_B tied high)" \
  "chain order: clock groups clockwise from the south, nearest neighbour inside a group"
report_to scan_chains.rpt {*}$report_lines
report_to scan_chains.txt {*}$chain_lines
puts [join $report_lines \n]
