# HOLD STAGE SEQUENCE WITH PROBES
# flow/hold_eco.tcl of /work/main (md5 1b4e963e, the one b11 ran), up to the func-mode hold repair,
# with the probe path measured at (a) first load_parasitics, (b) after the reload that follows
# remove_fillers / lock / global_route -start_incremental, (c) after repair_timing -hold in func mode,
# and (d) after one more load_parasitics on the repaired netlist. No routing, no database written.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source /var/cache/cric/exp_hold/probe_common.tcl

set eco_input $::env(HOLD_INPUT)
set eco_parasitics $::env(HOLD_PARASITICS)
set eco_name probe_hold
set fast_corner fast_1p32V_m40C
set typ_corner typ_1p20V_25C

read_db $eco_input
read_kit 0
set_thread_count $probe_threads
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]

set_false_path -hold -to [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -from [get_ports adc_sdo*]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

set_correlated_rc $rc_nominal_scale
load_parasitics
set_cmd_units -capacitance fF                   ;# after the SDC: its set_load is in pF

set hold_margin 0.05                            ;# ns, hold_eco.tcl
set setup_margin 0.0                            ;# ns, hold_eco.tcl
proc figure_line {tag} {
  global setup_corner fast_corner hold_margin
  set line [format "%-26s setup %9.4f hold_fast %9.4f" $tag [sta::worst_slack -max -scene $setup_corner] \
    [sta::worst_slack -min -scene $fast_corner]]
  puts "FIGURE $line"
}

# (a)
figure_line "a: first load"
probe_point a_first_load
probe_annotation a_first_load

# (b)
remove_fillers
set locked [lock_placed_cells]
record_cells
global_route -start_incremental
probe_point b0_before_reload
load_parasitics
figure_line "b: reload"
probe_point b_reload
probe_annotation b_reload

# (c)
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
figure_line "c: func hold repair"
probe_point c_func_repair
probe_annotation c_func_repair
puts "PROBE changed cells: [count_changed_cells]"

# (d) SPEF read again on the repaired netlist: unchanged nets take sign-off's extraction back.
load_parasitics
figure_line "d: reload after repair"
probe_point d_reload_after_repair
probe_annotation d_reload_after_repair
puts "PROBE DONE"
