# Slack table of one mode and corner
# A session of its own for each mode and corner, as sign-off times them.
set platform $::env(FLOW_PLATFORM)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# Read the layout with the corner's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]]
if { [llength $libraries] != 15 } {
  puts "recovery: FAIL found [llength $libraries] of 15 libraries at $process"
  exit 1
}
foreach library [concat $libraries [lmap macro $::env(SRAM_MACROS) {string cat $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

# Time the mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
puts "recovery: $::env(MODE) at $process, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Count the pins over a slew or load limit
set limits [open $::env(LIMITS_TABLE) w]
puts $limits "slew\t[sta::max_slew_violation_count]"
puts $limits "capacitance\t[sta::max_capacitance_violation_count]"
close $limits

# Write the slack and earliest arrival of every cell pin
# A pin on no timed path reads INF, which the planner takes as unknown, never as slack to spend.
proc value { number } {
  if { $number > 1e20 || $number < -1e20 } { return INF }
  return [format %.3f $number]
}
set table [open $::env(SLACK_TABLE) w]
puts $table "pin\tdirection\tsetup_ps\thold_ps\tearliest_ps"
set count 0
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if { $direction ni {input output} } { continue }
    set earliest [expr { min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) }]
    puts $table "[get_full_name $pin]\t$direction\t[value [get_property $pin slack_max]]\t[value [get_property $pin slack_min]]\t[value $earliest]"
    incr count
  }
}
foreach port [get_ports *] {
  puts $table "[get_full_name $port]\tport\t[value [get_property $port slack_max]]\t[value [get_property $port slack_min]]\tINF"
  incr count
}
close $table
puts "recovery: $count pins written to [file tail $::env(SLACK_TABLE)]"

# Write the worst hold path through each hold buffer
# Its start and end give the buffer's class.
if { [info exists ::env(HOLD_PATHS)] } {
  set paths [open $::env(HOLD_PATHS) w]
  puts $paths "buffer\tstart\tend\tslack_ps\tdriver\tdriver_limit_ff\tinput_net_ff\toutput_net_ff"
  set buffers 0
  set scene [sta::cmd_scene]
  foreach inst [get_cells hold*] {
    set output [get_pins -of_objects $inst -filter "direction==output"]

    # Note the load that the buffer's driver would take over
    set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
    set driver [get_pins -quiet -of_objects $input_net -filter "direction==output"]
    set load "-\t-"
    if { $driver ne "" } {
      set load "[get_full_name $driver]\t[format %.2f [sta::max_capacitance_check_limit $driver max]]"
    }
    set input_load [format %.2f [expr {[sta::Net_capacitance $input_net $scene max] * 1e15}]]
    set output_load [format %.2f [expr {[sta::Net_capacitance [get_nets -of_objects $output] $scene max] * 1e15}]]
    set ends [find_timing_paths -path_delay min -through $output -group_path_count 1]
    if { [llength $ends] == 0 } {
      puts $paths "[get_full_name $inst]\t-\t-\tINF\t$load\t$input_load\t$output_load"
    } else {
      set path [lindex $ends 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $paths "[get_full_name $inst]\t$start\t$end\t[value [get_property $path slack]]\t$load\t$input_load\t$output_load"
    }
    incr buffers
  }
  close $paths
  puts "recovery: worst hold paths of $buffers hold buffers written"
}
