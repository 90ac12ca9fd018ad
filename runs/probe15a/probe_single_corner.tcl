# SINGLE-CORNER PROBE
# The hold stage's input (5_4_eco.odb) and constraints with only the fast corner defined: its Liberty
# files and its SPEF. (s1) SPEF alone; (s2) estimate_parasitics -placement then the SPEF, as
# load_parasitics does. Compared with the multi-corner points (a) and (b), this tests corner mixing.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source /var/cache/cric/exp_hold/probe_common.tcl

set eco_parasitics $::env(HOLD_PARASITICS)
set fast_corner fast_1p32V_m40C
set fast_scale 0.88                             ;# eco_common.tcl set_correlated_rc, fast corner

read_db $::env(HOLD_INPUT)
set entry [lsearch -inline -index 0 $corners $fast_corner]
define_corners $fast_corner
foreach lib [lrange $entry 1 end] {
  read_liberty -corner $fast_corner $lib
}
set_thread_count $probe_threads
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -from [get_ports adc_sdo*]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# (s1) SPEF alone
read_spef -corner $fast_corner $eco_parasitics/$fast_corner.spef
set_cmd_units -capacitance fF
puts "FIGURE s1 hold_fast [format %.4f [sta::worst_slack -min -scene $fast_corner]]"
probe_point s1_spef_only
probe_annotation s1_spef_only

# (s2) as load_parasitics: placement estimate first, then the SPEF, with the fast corner's correlated RC
proc set_correlated_rc_one {corner scale} {
  global rc_platform rc_signal rc_clock via_resistance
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
set_cmd_units -capacitance pF                   ;# set_layer_rc values are in the platform's pF units
set_correlated_rc_one $fast_corner [expr {$rc_nominal_scale * $fast_scale}]
estimate_parasitics -placement
read_spef -corner $fast_corner $eco_parasitics/$fast_corner.spef
set_cmd_units -capacitance fF
puts "FIGURE s2 hold_fast [format %.4f [sta::worst_slack -min -scene $fast_corner]]"
probe_point s2_estimate_then_spef
probe_annotation s2_estimate_then_spef
puts "PROBE DONE"
