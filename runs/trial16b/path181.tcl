# Trial-16b: one setup path and the design WNS on a 5_1_grt.odb, placement parasitics, propagated clocks (DB names the database).
source $::env(FLOW_DIR)/common.tcl
read_db $::env(DB)
read_kit 0
read_mode_sdc func
set_flow_rc
set_propagated_clock [all_clocks]
# global route guides are not in the database; the placement estimate is used for both builds
estimate_parasitics -placement
report_checks -path_delay max -scenes $setup_corner -to {u_core.u_engine.bus_din[181]_reg/D} -digits 3 -fields {cap fanout}
puts "WNS [sta::worst_slack -max -scene $setup_corner]"
