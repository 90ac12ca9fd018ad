source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/4_cts.odb
read_kit 0
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_flow_rc
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]

# ROUTING RESOURCES
# Signals on Metal2 to Metal5 (specification, Routing). Metal2 and Metal3 keep room for pin access;
# at these adjustments the detailed router spends far less time on crowded Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
set setup_margin 0.0
set hold_margin 0.05                            ;# ns, as at the clock tree
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt

# ANTENNAS
# Diodes where the global routes break the technology LEF's ratios, with margin for the detailed routes.
set antenna_ratio_margin 30                     ;# %
repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement -verbose

# FILL CELLS
# Fill cells only: decap cells beside some cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build_dir/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -digits 3 > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes fast_1p32V_m40C -group_path_count 5 -digits 3 > $report_dir/grt_hold.rpt
set lines [list \
  [format "%-40s %12s" item value] \
  [format "%-40s %12.3f" "WNS func $setup_corner, ns" [sta::worst_slack -max -scene $setup_corner]] \
  [format "%-40s %12.2f" "TNS func $setup_corner, ns" [sta::total_negative_slack -max -scene $setup_corner]] \
  [format "%-40s %12.3f" "hold WNS func fast_1p32V_m40C, ns" [sta::worst_slack -min -scene fast_1p32V_m40C]] \
  [format "%-40s %12.3f" "hold WNS func slow_1p08V_125C, ns" [sta::worst_slack -min -scene $setup_corner]] \
]
report_to grt.rpt {*}$lines
puts [join $lines \n]
