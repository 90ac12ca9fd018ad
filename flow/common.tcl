# KIT VIEWS
# Technology, cell and pad LEFs are the flow platform's, the ones that sign-off reads.
# Pad and SRAM Liberty are the kit's: the platform's SRAM view gives A_DOUT a max_capacitance of 6.4e-14 pF.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lef $platform_dir/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef

# Corner name, stdcell Liberty, pad Liberty, SRAM Liberty
set corners [list \
  [list slow_1p08V_125C $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
     $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
     $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  [list typ_1p20V_25C $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
     $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  [list fast_1p32V_m40C $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
     $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
     $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib] \
]
set setup_corner slow_1p08V_125C

# CELLS KEPT OUT OF MAPPING AND REPAIR
# Pads would serve ABC as buffers. Clock gates and scan flops come only from RTL and the scan swap.
set dont_use_cells {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
# Delay cells are for hold repair only
set synth_dont_use_cells [concat $dont_use_cells sg13g2_dlygate*]

# DIRECTORIES
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# OPENROAD SET-UP
# A stage that starts from a database has the LEFs already, and reads only the Liberty views.
proc read_kit {{with_lefs 1}} {
  global tech_lef cell_lef pad_lef bondpad_lef sram_lef corners
  if {$with_lefs} {
    foreach lef [list $tech_lef $cell_lef $pad_lef $bondpad_lef $sram_lef] {
      read_lef $lef
    }
  }
  define_corners {*}[lmap corner $corners { lindex $corner 0 }]
  foreach corner $corners {
    foreach lib [lrange $corner 1 end] {
      read_liberty -corner [lindex $corner 0] $lib
    }
  }
  set_thread_count 8
}

proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc set_flow_dont_use {} {
  global dont_use_cells
  set_dont_use [get_lib_cells $dont_use_cells]
}

proc read_mode_sdc {mode} {
  read_sdc $::env(FLOW_DIR)/cric_$mode.sdc
}

# SCAN ENABLE IN THE REPAIR STAGES
# The stages repair in func mode with scan_en free, so that the chains' shift paths get hold repair.
# scan_en itself is timed as capture mode times it: 0 to 10 ns after a clk rise at the pin (PB-5), so its
# paths to every SE and TE pin get hold repair too. Its setup belongs to the 50 ns test period, which
# capture mode times; at the func period a 10 ns input delay has no meaning.
set scan_en_min_ns 0.0                          ;# PB-5
set scan_en_max_ns 10.0                         ;# PB-5
proc free_scan_enable {} {
  global scan_en_min_ns scan_en_max_ns
  set port [get_ports scan_en]
  unset_case_analysis $port
  set_input_delay -clock clk -min $scan_en_min_ns $port
  set_input_delay -clock clk -max $scan_en_max_ns $port
  set_false_path -setup -from $port
}

proc sram_insts {} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# Station number from u_core.gen_station[i].u_bank.u_sram; the database escapes the brackets.
proc station_of {inst} {
  if {![regexp {gen_station\\?\[(\d+)\\?\]} [$inst getName] -> station]} {
    error "SRAM [$inst getName] is outside gen_station"
  }
  return $station
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_to {name args} {
  global report_dir
  set channel [open $report_dir/$name w]
  puts $channel [join $args \n]
  close $channel
}
