# What-if for the clock skew (DR-7): how far the skew falls if every balance delay cell directly below an
# ECO clock split buffer is one delay step smaller. Changes nothing on disk; prints the figures before and after.
# Environment: CLOCK_DB (database). Slow corner, OpenRCX nominal, shift mode, as the own clock report.
# Run: CLOCK_DB=build/flow/6_final.odb FLOW_DIR=flow FLOW_BUILD=build/flow openroad -no_init -exit flow/clock_whatif.tcl
source $::env(FLOW_DIR)/common.tcl
set corner [lsearch -inline -index 0 $corners slow_1p08V_125C]
read_db $::env(CLOCK_DB)
foreach lib [lrange $corner 1 end] { read_liberty $lib }
set_thread_count 4
set ::clock_tree_built 1
read_mode_sdc shift
set_propagated_clock [all_clocks]
set_flow_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
proc sink_figures {tag} {
  global sram_master
  set arr {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $master]} continue
    if {$master eq $sram_master && [get_property $pin lib_pin_name] ne "A_CLK"} continue
    lappend arr [get_property $pin arrival_max_rise]
  }
  set arr [lsort -real $arr]
  puts [format "%-28s earliest %.3f latest %.3f skew %.3f" $tag [lindex $arr 0] [lindex $arr end] [expr {[lindex $arr end]-[lindex $arr 0]}]]
}
sink_figures "as built"
set block [ord::get_db_block]
# One step down the kit's delay cells; the shortest becomes a plain clock buffer.
set smaller {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_16}
set swaps {}
foreach inst [$block getInsts] {
  if {![string match clock_split_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  foreach it [$net getITerms] {
    set load [$it getInst]
    if {$load eq $inst} continue
    set m [[$load getMaster] getName]
    if {[dict exists $smaller $m]} {
      lappend swaps [list [$load getName] $m [dict get $smaller $m]]
    }
  }
}
puts "delay cells directly below a split buffer: [llength $swaps]"
foreach s $swaps {
  lassign $s name from to
  replace_cell [get_cells $name] [get_lib_cells $to]
}
sink_figures "one delay step less"
