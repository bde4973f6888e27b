# Final timing at one corner

set platform $::env(FLOW_PLATFORM)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]

# Read the views of this corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]]
if { [llength $libraries] != 15 } {
  puts "final_timing: FAIL found [llength $libraries] of 15 libraries at $process"
  exit 1
}
foreach library [concat $libraries [lmap macro $::env(SRAM_MACROS) {string cat $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $library
}

# Read the layout with the project's constraints of one mode and the extracted parasitics
read_def $::env(STAGE_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set run "$::env(MODE) $corner"
puts "final_timing: $run ($process), [file tail $::env(MODE_SDC)], [file tail $::env(STAGE_DEF)], [file tail $::env(STAGE_SPEF)]"

# Report slack, latency and skew
foreach delay {max min} {
  report_checks -path_delay $delay -format end -group_path_count 5 -digits 1
}
report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach delay {max min} {
  with_output_to_variable failing { report_checks -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end }
  puts $failing
  puts "final_timing: $run [regexp -all {VIOLATED} $failing] endpoints miss [dict get {max setup min hold} $delay]"
  with_output_to_variable worst { report_worst_slack -$delay -digits 1 }
  with_output_to_variable total { report_tns -$delay -digits 1 }
  puts "final_timing: $run [string trim $worst], [string trim $total]"
}
