source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/5_6_final_eco.odb
read_kit 0
# FLOW_THREADS pins the stage's thread count, for a trial run beside another run on the machine.
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}
set block [ord::get_db_block]

# LEGAL NETLIST NAMES
# The ECO rounds name weak-driver buffers and their nets after the round (5_3_eco_weak_buf_0). A name
# that starts with a digit is no Verilog identifier, and write_verilog does not escape it: in run
# pass-12 Yosys stopped at final.v line 24217 (wire 5_3_eco_weak_net_026924) in sign-off's netlist,
# gate-level and power runs. Such instances and nets get the prefix eco_ before any view is written.
set legal_prefix eco_
proc rename_illegal {objects} {
  global legal_prefix
  set renamed 0
  foreach object $objects {
    set name [$object getName]
    if {[regexp {^[0-9]} $name]} {
      if {![$object rename $legal_prefix$name]} {
        error "cannot rename $name to $legal_prefix$name"
      }
      incr renamed
    }
  }
  return $renamed
}
puts "instances renamed: [rename_illegal [$block getInsts]]"
puts "nets renamed: [rename_illegal [$block getNets]]"

# FINAL DATABASE
global_connect
check_placement -verbose
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# HAND-OFF VIEWS
# Netlist without fill cells, abstract and nominal parasitics. The constraints of each mode are written
# by make views, one mode a session (flow/views_sdc.tcl).
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build_dir/6_final_pg.v
write_abstract_lef $build_dir/6_final.lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
