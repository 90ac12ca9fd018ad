source $::env(FLOW_DIR)/common.tcl

read_db $build_dir/4_cts.odb
read_kit 0
set ::clock_tree_built 1
read_mode_sdc func
free_scan_enable
set_flow_rc
set_flow_dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]

# With three corners in one session a forwarded clock's latency mixes them (adc_sclk read 10.4 ns at
# the fast corner), so repair would chase hold misses that do not exist. The forwarded-clock ports get
# fixed delay below and are judged by sign-off one corner at a time.
set forwarded_outputs [get_ports {adc_cnv olink_frm olink_dat*}]
set_false_path -hold -to $forwarded_outputs
set_false_path -hold -from [get_ports adc_sdo*]

# ROUTING RESOURCES
# Signals on Metal2 to Metal5 (specification, Routing). Metal2 and Metal3 keep room for pin access;
# at these adjustments the detailed router spends far less time on crowded Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# REBUFFER CHAINS
# Setup repair at the clock tree strings dozens of fanout-one rebuffer cells on some side paths
# (one ran 40 long, 0.12 ns each) and then fails on them. Chains of three or more are removed here
# and the paths repaired again on routed estimates.
set rebuffer_chain_min 3
proc rebuffer_chain_cells {} {
  global rebuffer_chain_min
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set length 1
    set next $inst
    while {1} {
      set net [[$next findITerm X] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        break
      }
      set load ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {$load eq "" || ![string match rebuffer* [$load getName]]} {
        break
      }
      set next $load
      incr length
    }
    if {$length >= $rebuffer_chain_min} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set chain_cells [rebuffer_chain_cells]
puts "rebuffer cells in chains: [llength $chain_cells]"
if {[llength $chain_cells]} {
  remove_buffers {*}[lmap name $chain_cells { sta::find_instance $name }]
}

# FORWARDED-CLOCK OUTPUT HOLD
# At the pins, adc_cnv and the link data must change after the forwarded clock's edge (minimum output
# delay 0, specification Port budgets). The clock's pad drives 10 pF and rises 1.0 to 1.4 ns after the
# data at the fast corner (one-corner report at the clock tree: adc_cnv -1.36 ns, olink_dat -1.05 ns).
# A sg13g2_dlygate4sd3_1 adds about 0.28 ns there and 0.65 ns at the slow corner, where the 3-cycle
# budgets leave over 5 ns.
set port_delay_cells {adc_cnv 6 olink_frm 5 olink_dat* 5}
proc delay_output_ports {} {
  global block port_delay_cells
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set added 0
  foreach {pattern count} $port_delay_cells {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      # The port's net joins the pad cell and its bond pad.
      set pad ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          set pad [$iterm getInst]
        }
      }
      set input [$pad findITerm c2p]
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set location [$driver getLocation]
      for {set i 0} {$i < $count} {incr i} {
        set name [$pad getName]_hold_$i
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_out]
        [$cell findITerm X] connect $net
        incr added
      }
      $input disconnect
      $input connect $net
    }
  }
  return $added
}

puts "forwarded-clock output delay cells: [delay_output_ports]"
detailed_placement

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
set setup_margin 0.0
set hold_margin 0.05                            ;# ns, as at the clock tree
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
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
