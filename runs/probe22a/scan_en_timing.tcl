# Probe: scan_en in capture mode at one corner, on a placed or routed database.
# Environment: PROBE_DB (database), PROBE_CORNER (corner name), PROBE_PARASITICS (placement or a SPEF file),
# PROBE_OUT (report file), FLOW_DIR, FLOW_BUILD.
source $::env(FLOW_DIR)/common.tcl

set corner [lsearch -inline -index 0 $corners $::env(PROBE_CORNER)]
# One corner a session: with several loaded, latencies mix corners.
read_db $::env(PROBE_DB)
foreach lib [lrange $corner 1 end] {
  read_liberty $lib
}
set_thread_count 4
set ::clock_tree_built 1
read_mode_sdc capture
set_flow_rc
if {$::env(PROBE_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(PROBE_PARASITICS)
}

proc count_under {delay_type margin} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay_type -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  return [llength $paths]
}
set out [open $::env(PROBE_OUT) w]
set endpoints [llength [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1]]
puts $out "corner $::env(PROBE_CORNER), parasitics $::env(PROBE_PARASITICS)"
puts $out "scan_en endpoints timed (hold): $endpoints"
puts $out "hold endpoints under 0 ns: [count_under min 0.0]"
puts $out "hold endpoints under 0.05 ns: [count_under min 0.05]"
puts $out "setup endpoints under 0 ns: [count_under max 0.0]"
close $out
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 3 >> $::env(PROBE_OUT)
report_checks -from [get_ports scan_en] -path_delay max -digits 3 >> $::env(PROBE_OUT)
report_checks -path_delay min -digits 3 >> $::env(PROBE_OUT)
