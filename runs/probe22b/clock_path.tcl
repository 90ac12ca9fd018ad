# Probe: the clock path of the latest and earliest sinks at one corner, shift mode, placement parasitics.
# Environment: PROBE_DB, PROBE_CORNER, PROBE_OUT, FLOW_DIR, FLOW_BUILD.
source $::env(FLOW_DIR)/common.tcl
set corner [lsearch -inline -index 0 $corners $::env(PROBE_CORNER)]
read_db $::env(PROBE_DB)
foreach lib [lrange $corner 1 end] {
  read_liberty $lib
}
set_thread_count 4
set ::clock_tree_built 1
read_mode_sdc shift
set_propagated_clock [all_clocks]
set_flow_rc
estimate_parasitics -placement
set out $::env(PROBE_OUT)
foreach pin {u_core.u_resampler.product[114]_reg/D u_core.u_engine.residual[5]_reg/D} {
  report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out
}
