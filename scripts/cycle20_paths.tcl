# Worst paths into the output stage's result registers

# Read the layout, libraries and parasitics of a whole sign-off run at SS
set run $::env(SIGNOFF_RUN)
set script [open $run/timing/func/SS/sta.tcl]
set libraries {}
while {[gets $script line] >= 0} {
  if {[regexp {^set ::so::libs (.*)$} $line -> list]} { set libraries [eval concat $list] }
}
close $script
if {[llength $libraries] == 0} {
  puts "cycle20_paths: FAIL no library list in $run/timing/func/SS/sta.tcl"
  exit 1
}
suppress_message STA 1212
foreach library $libraries { read_liberty $library }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/SS.spef] 1]
read_spef $run/parasitics/SS.spef
sta::set_path_divider /

# Time them as sign-off does, in the functional mode with the tree built
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Report the cycle-20 registers, then the whole design for comparison with sign-off
set ends [get_pins -hier u_output_path.g_texel*result*/D]
puts "cycle20_paths: [llength $ends] result register inputs"
report_checks -to $ends -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -to $ends -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
puts "cycle20_paths: worst setup of the whole design"
report_worst_slack -max -digits 1
