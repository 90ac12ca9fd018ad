# PROBE PROCEDURES
# One hold path, u_core.gen_station[2].u_bank.sram_din[37]_reg -> hold24984 -> u_sram/A_DIN[37],
# measured at the fast corner, and the parasitics of its two data nets.
# Sign-off's figures for it: /var/cache/cric/b11/signoff/cric/timing/func/fast_1p32V_m40C/hold.rpt, line ~340.
# Globals: probe_dir (output folder), probe_scene (scene name).

set probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "/var/cache/cric/exp_hold/out"}]
file mkdir $probe_dir
set probe_scene fast_1p32V_m40C
set probe_threads 4                             ;# brief: set_thread_count 4

# Names as the timer prints them; the database escapes the brackets of the instance names.
set probe_endpoint {u_core.gen_station[2].u_bank.u_sram/A_DIN[37]}
set probe_clock_pin {u_core.gen_station[2].u_bank.u_sram/A_CLK}
set probe_delay_out {hold24984/X}
set probe_delay_in {hold24984/A}
set probe_launch_q {u_core.gen_station[2].u_bank.sram_din[37]_reg/Q}
set probe_nets [list {u_core.gen_station[2].u_bank.sram_din[37]} net24983]

# A pin or net by its printed name, or by the name with escaped brackets in the instance part.
proc probe_escape {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [string map {[ \\[ ] \\]} $name]
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  return "[string map {[ \\[ ] \\]} $inst][string range $name $slash end]"
}
proc probe_pin {name} {
  foreach form [list $name [probe_escape $name]] {
    if {![catch {get_pins $form} pins] && [llength $pins] == 1} {
      return $pins
    }
  }
  error "PROBE FAIL: pin $name not found"
}
proc probe_net {name} {
  foreach form [list $name [probe_escape $name]] {
    if {![catch {get_nets $form} nets] && [llength $nets] == 1} {
      return $nets
    }
  }
  error "PROBE FAIL: net $name not found"
}

# The path, the nets' parasitics and the two cells' arcs at one point of the sequence, in files tagged so.
proc probe_point {tag} {
  global probe_dir probe_scene probe_endpoint probe_delay_out probe_delay_in probe_launch_q probe_nets
  set file $probe_dir/${tag}_path.rpt
  report_checks -path_delay min -through [probe_pin $probe_delay_out] -to [probe_pin $probe_endpoint] \
    -scenes $probe_scene -format full_clock_expanded -fields {cap slew fanout input_pin net} -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "PROBE FAIL: $tag: no slack in $file"
  }
  set file $probe_dir/${tag}_nets.rpt
  set channel [open $file w]
  close $channel
  foreach net $probe_nets {
    report_net -scene $probe_scene -digits 5 [get_full_name [probe_net $net]] >> $file
  }
  report_dcalc -from [probe_pin $probe_delay_in] -to [probe_pin $probe_delay_out] -scene $probe_scene -min \
    -digits 5 >> $file
  report_dcalc -from [probe_pin {u_core.gen_station[2].u_bank.sram_din[37]_reg/CLK}] -to [probe_pin $probe_launch_q] \
    -scene $probe_scene -min -digits 5 >> $file
  puts "PROBE $tag slack [format %.4f $slack] ns (path: $probe_dir/${tag}_path.rpt)"
  return $slack
}

# Nets without parasitics from any source, from the timer's own report.
proc probe_annotation {tag} {
  global probe_dir
  set file $probe_dir/${tag}_annotation.rpt
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp -all {Found[^\n]*} $text summary
  puts "PROBE $tag annotation: [join [regexp -all -inline {Found[^\n]*} $text] {; }]"
}
