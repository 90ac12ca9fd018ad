source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/4_2_balance.odb
read_kit 0
set_flow_rc
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]

# CONSTRAINTS WITH THE TREE
# Port budgets follow the tree, so the mode's SDC is read again with propagated clocks.
# scan_en is left free in the flow, so the chains' shift paths get hold repair too.
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
estimate_parasitics -placement
report_checks -path_delay max -scenes $setup_corner -digits 3 > $report_dir/cts_setup_before_repair.rpt

# TIMING REPAIR
# No buffer removal: its slew estimate walks the names of every pin on the scan-enable and reset trees
# and made no progress in 20 minutes on this design.
set setup_margin 0.0
set hold_margin 0.05                            ;# ns, the specification's hold uncertainty again as margin
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast_1p32V_m40C -group_path_count 5 -digits 3 > $report_dir/cts_hold.rpt
set lines [list \
  [format "%-40s %12s" item value] \
  [format "%-40s %12.3f" "WNS func $setup_corner, ns" [sta::worst_slack -max -scene $setup_corner]] \
  [format "%-40s %12.2f" "TNS func $setup_corner, ns" [sta::total_negative_slack -max -scene $setup_corner]] \
  [format "%-40s %12.3f" "hold WNS func fast_1p32V_m40C, ns" [sta::worst_slack -min -scene fast_1p32V_m40C]] \
  [format "%-40s %12.3f" "hold WNS func slow_1p08V_125C, ns" [sta::worst_slack -min -scene $setup_corner]] \
]
report_to cts.rpt {*}$lines
puts [join $lines \n]
