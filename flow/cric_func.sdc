# CLOCKS
set clk_period 8.333                            ;# 120 MHz core clock
set host_period 40.0                            ;# 25 MHz host link clock
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

# ADC bit clock: a register drives it high for two core cycles and low for one, rising at frame cycles 3p.
create_generated_clock -name adc_sclk -source [get_ports clk] -edges {1 5 7} [get_ports adc_sclk]

# Output link clock: high for two core cycles and low for two, rising at frame cycles 4q.
create_generated_clock -name olink_clk -source [get_ports clk] -edges {1 5 9} [get_ports olink_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the test clock mux passes host_clk, and scan flops and clock gates ignore their test inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]                     ;# pF
set_max_fanout 8 [current_design]

# ADC INTERFACE
# Port delays count from the clock pins, as the board sees them.
set adc_inputs [get_ports adc_sdo*]
set_input_delay -clock adc_sclk -max 11.0 $adc_inputs
set_input_delay -clock adc_sclk -min 0.0 $adc_inputs

# ADC data launched by one adc_sclk rise are captured on clk at the next adc_sclk rise, 3 core cycles later.
# The assertion capture_phase in adc_rx checks that capture phase.
set_multicycle_path -setup -end 3 -from $adc_inputs
set_multicycle_path -hold -end 2 -from $adc_inputs

# adc_cnv is budgeted like the output link, 0 to 10 ns before an adc_sclk rise at the pins.
set_output_delay -clock adc_sclk -max 10.0 [get_ports adc_cnv]
set_output_delay -clock adc_sclk -min 0.0 [get_ports adc_cnv]

# adc_cnv changes only at the edges that start frame cycles 0 and 6, where adc_sclk rises, so the ADC
# takes it at the next adc_sclk rise, 3 core cycles after launch. The assertion strobe_phase in adc_rx checks it.
set_multicycle_path -setup -start 3 -to [get_ports adc_cnv]
set_multicycle_path -hold -start 2 -to [get_ports adc_cnv]

# HOST LINK
set host_inputs [get_ports {host_frm host_dat*}]
set_input_delay -clock host_clk -max 18.0 $host_inputs
set_input_delay -clock host_clk -min 0.0 $host_inputs

# Host FIFO crossings: Gray pointers pass through two-flop synchronisers, and a word is read only after its pointer.
# One core period bounds the skew between pointer bits and keeps every word ahead of its pointer.
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# OUTPUT LINK
set olink_outputs [get_ports {olink_frm olink_dat*}]
set_output_delay -clock olink_clk -max 14.0 $olink_outputs
set_output_delay -clock olink_clk -min 0.0 $olink_outputs

# Link data change one core cycle after an olink_clk rise, so the receiver takes them at the olink_clk rise 3 core cycles later.
# The assertion launch_phase in olink_tx checks that launch phase.
set_multicycle_path -setup -start 3 -to $olink_outputs
set_multicycle_path -hold -start 2 -to $olink_outputs

# RESET
# rst_n asserts asynchronously and is released through the reset synchronisers; one core period bounds its skew.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
set_input_delay -clock clk -max 10.0 [get_ports scan_in*]
set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# With scan_en at 0 no flop loads its scan input, and the tester reads scan_out only in shift mode.
# The chains run through the functional flops, so these paths exist in func but carry nothing.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

