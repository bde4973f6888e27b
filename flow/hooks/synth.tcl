# Constraint match check

# Read the constraints again and fail on any object that they name and the netlist lacks
with_output_to_variable sdc_messages { read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc }
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
if { [llength $unmatched] > 0 } {
  puts [join $unmatched "\n"]
  utl::error FLW 910 "[llength $unmatched] constraints match nothing in the netlist"
}
puts "synth: every object named in the constraints was found"
