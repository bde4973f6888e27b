# Setup paths of a placed or routed layout at SS, for triage

set platform $::env(FLOW_PLATFORM)
set out $::env(TRIAGE_DIR)
file mkdir $out

# Read the views at SS, 0.63 V, 100 C
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_{211120,220122,220123}.lib*]]
if { [llength $libraries] != 15 } {
  puts "timing_triage: FAIL found [llength $libraries] of 15 slow-corner libraries"
  exit 1
}
foreach library [concat $libraries [list $platform/lib/NLDM/fakeram7_256x32.lib $platform/lib/NLDM/fakeram_256x64.lib]] {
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
puts "timing_triage: [file tail $::env(STAGE_DEF)], [file tail $::env(MODE_SDC)], clocks [expr {$tree ? "propagated" : "ideal"}], wires $wires"

# Write the worst path to every failing endpoint, with cells and stages
with_output_to_variable failing {
  report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format full -fields {fanout} -digits 1
}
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
  set command [list report_checks -path_delay max $direction [get_ports $ports] -group_path_count 1 -format full -fields {fanout} -digits 1]
  with_output_to_variable interface_report $command
  puts $channel "Interface: $name"
  puts $channel $interface_report
}
close $channel

with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
puts "timing_triage: [string trim $worst], [string trim $total]"
