# CLOCKS
set clk_period 50.0                             ;# stuck-at capture at the shift rate
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Stuck-at capture: the test clock mux clocks the host domain from clk, so host and core paths are ordinary clk paths.
# scan_en is left free here: the tester drops it after the last shift edge and raises it after capture (PB-5),
# so its paths to every SE and TE pin are timed in this mode. With scan_en free the shift paths are timed
# here as well, at the same 50 ns period as in shift mode.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]                     ;# pF
set_max_fanout 8 [current_design]

# SCAN PORTS
# PB-5: scan_in and scan_en change 0 to 10 ns after a clk rise at the pins.
set_input_delay -clock clk -max 10.0 [get_ports {scan_in* scan_en}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay -clock clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {adc_sdo* host_frm host_dat*}]
set functional_outputs [get_ports {adc_sclk adc_cnv olink_clk olink_frm olink_dat*}]
set_input_delay -clock clk -max 0.0 $functional_inputs
set_input_delay -clock clk -min 0.0 $functional_inputs
set_output_delay -clock clk -max 0.0 $functional_outputs
set_output_delay -clock clk -min 0.0 $functional_outputs

# Stuck-at patterns hold the functional inputs for a whole capture cycle and compare outputs only after it.
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# RESET
# rst_n asserts asynchronously and is released through the reset synchronisers; one clk period bounds its skew.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
