# PROBE: where the tie cells of each SRAM stand against the SRAM pins that they hold.
# Reads one database (TIE_DB); with TIE_REPAIR=1 runs the flow's repair_tie_fanout first,
# as flow/global_place.tcl does before global placement. Prints, per SRAM, its orientation and
# the mean and extremes of (tie cell centre - pin centre) in um, and five sample rows.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(TIE_DB)
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
proc um {value} { global dbu_per_um; return [expr {double($value) / $dbu_per_um}] }

if {[info exists ::env(TIE_REPAIR)] && $::env(TIE_REPAIR)} {
  read_kit 0
  read_mode_sdc func
  repair_tie_fanout sg13g2_tielo/L_LO
  repair_tie_fanout sg13g2_tiehi/L_HI
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The pin centre from the database's own transform (dbITerm getAvgXY), and from the master pin
# geometry moved by the instance origin without turning it, the hypothesis for the offset.
proc pin_centres {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  set box [$mterm getBBox]
  lassign [$inst getOrigin] ox oy
  set ux [expr {$ox + ([$box xMin] + [$box xMax]) / 2}]
  set uy [expr {$oy + ([$box yMin] + [$box yMax]) / 2}]
  return [list [um $x] [um $y] [um $ux] [um $uy]]
}

proc net_has_tie {net} {
  foreach other [$net getITerms] {
    if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Half-perimeter of the pin centres of one net, in um.
proc net_hpwl {net} {
  set xs {}; set ys {}
  foreach other [$net getITerms] {
    lassign [$other getAvgXY] ok x y
    lappend xs $x; lappend ys $y
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} { continue }
  set rows {}
  set logic_n 0; set logic_dx 0; set logic_dy 0
  set hpwl_nets 0; set hpwl_sum 0
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[net_has_tie $net] == 0} {
      set hpwl_sum [expr {$hpwl_sum + [net_hpwl $net]}]
      incr hpwl_nets
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram} { continue }
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        # Other cells on the SRAM's signal nets: the bank's pin registers and drivers.
        lassign [$iterm getAvgXY] - px py
        lassign [inst_centre $inst] tx ty
        set logic_dx [expr {$logic_dx + $tx - [um $px]}]
        set logic_dy [expr {$logic_dy + $ty - [um $py]}]
        incr logic_n
        continue
      }
      lassign [pin_centres $iterm] px py ux uy
      lassign [inst_centre $inst] tx ty
      lappend rows [list [$iterm getMTerm] [[$iterm getMTerm] getName] $px $py $ux $uy $tx $ty]
    }
  }
  set n [llength $rows]
  set sdx 0; set sdy 0; set maxd 0
  foreach row $rows {
    lassign $row - - px py ux uy tx ty
    set sdx [expr {$sdx + $tx - $px}]; set sdy [expr {$sdy + $ty - $py}]
    set maxd [expr {max($maxd, hypot($tx - $px, $ty - $py))}]
  }
  set box [$sram getBBox]
  puts [format "SRAM %-40s orient %-5s origin (%.2f %.2f) size %.2f x %.2f ties %d mean dx %.2f dy %.2f max dist %.2f" \
    [$sram getName] [$sram getOrient] [um [lindex [$sram getOrigin] 0]] [um [lindex [$sram getOrigin] 1]] \
    [um [$box getDX]] [um [$box getDY]] $n [expr {$n ? $sdx / $n : 0}] [expr {$n ? $sdy / $n : 0}] $maxd]
  puts [format "  signal nets without a tie cell %d, half-perimeter sum %.0f um, mean %.1f um" $hpwl_nets $hpwl_sum \
    [expr {$hpwl_nets ? $hpwl_sum / $hpwl_nets : 0}]]
  puts [format "  other cells on its signal nets %d mean dx %.2f dy %.2f" $logic_n \
    [expr {$logic_n ? $logic_dx / $logic_n : 0}] [expr {$logic_n ? $logic_dy / $logic_n : 0}]]
  foreach row [lrange $rows 0 4] {
    lassign $row - name px py ux uy tx ty
    puts [format "  %-12s pin (%.2f %.2f) unturned (%.2f %.2f) tie (%.2f %.2f)" $name $px $py $ux $uy $tx $ty]
  }
}
