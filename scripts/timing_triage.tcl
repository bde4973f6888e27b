# Setup paths at SS or hold paths at FF of a placed or routed layout, for triage

set platform $::env(FLOW_PLATFORM)
set out $::env(TRIAGE_DIR)
file mkdir $out
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set delay [dict get {setup max hold min} $check]
set process [dict get {setup SS hold FF} $check]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]

# Read the views of the check's corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]]
if { [llength $libraries] != 15 } {
  puts "timing_triage: FAIL found [llength $libraries] of 15 libraries at $process"
  exit 1
}
foreach library [concat $libraries [lmap macro $::env(SRAM_MACROS) {string cat $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $library
}

# Read the layout and its constraints
# A placed layout has ideal clocks and wires estimated from placement. A layout with a clock tree
# gets propagated clocks, and its SPEF if one is given.
read_def $::env(STAGE_DEF)
set tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if { $tree } {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
if { $tree } {
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne "" } {
  read_spef $::env(STAGE_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
puts "timing_triage: $check at $process, [file tail $::env(STAGE_DEF)], [file tail $::env(MODE_SDC)], clocks [expr {$tree ? "propagated" : "ideal"}], wires $wires"

# Write the worst path to every endpoint under the slack bound, with cells and stages
set command [list report_checks -path_delay $delay -slack_max $slack_max -group_path_count 100000 -endpoint_path_count 1 -format full -fields {fanout} -digits 1]
with_output_to_variable failing $command
set channel [open $out/failing.rpt w]
puts $channel $failing
close $channel

# Write the worst path from and to each port group
set groups {
  request_in {req_valid req_data[*]} request_out {req_ready}
  result_in {res_ready} result_out {res_valid res_data[*]}
  fill_address_in {fill_addr_ready} fill_address_out {fill_addr_valid fill_addr[*]}
  fill_data_in {fill_data_valid fill_data[*]} fill_data_out {fill_data_ready}
  register_in {reg_req reg_write reg_addr[*] reg_wdata[*]} register_out {reg_ack reg_rdata[*]}
}
set channel [open $out/interfaces.rpt w]
foreach {name ports} $groups {
  set direction [expr {[string match *_in $name] ? "-from" : "-to"}]
  # The capture runs its body in a scope of its own, so the command is built here.
  set command [list report_checks -path_delay $delay $direction [get_ports $ports] -group_path_count 1 -format full -fields {fanout} -digits 1]
  with_output_to_variable interface_report $command
  puts $channel "Interface: $name"
  puts $channel $interface_report
}
close $channel

set command [list report_worst_slack -$delay -digits 1]
with_output_to_variable worst $command
set command [list report_tns -$delay -digits 1]
with_output_to_variable total $command
puts "timing_triage: [string trim $worst], [string trim $total]"
