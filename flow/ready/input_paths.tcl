# Paths from one input port, with stages, cells and wires
# A session of its own for each mode and corner, as sign-off times them.
set platform $::env(FLOW_PLATFORM)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set delay [dict get {slow max fast min} $corner]
set port_name $::env(INPUT_PORT)
set out $::env(PATH_DIR)
file mkdir $out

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
  puts "ready: FAIL found [llength $libraries] of 15 libraries at $process"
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
set port [get_ports $port_name]
if { [llength $port] != 1 } {
  puts "ready: FAIL no port $port_name"
  exit 1
}

# List every endpoint that the port reaches, with its worst slack
set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
if { [llength $ends] == 0 } {
  puts "ready: FAIL no timed path from $port_name"
  exit 1
}
set table [open $out/endpoints_$::env(MODE)_$corner.tsv w]
puts $table "endpoint\tslack_ps\tarrival_ps\trequired_ps"
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  puts $table "$pin\t[format %.1f [expr {[get_property $end slack]}]]\t[format %.1f [get_property $end arrival]]\t[format %.1f [get_property $end required]]"
}
close $table
set worst [lindex $ends 0]
puts "ready: $::env(MODE) at $process, [llength $ends] endpoints from $port_name, worst [format %.1f [get_property $worst slack]] ps at [get_full_name [get_property $worst endpoint]]"

# Write the worst path with the clock of its capture expanded
set endpoint [get_property $worst endpoint]
set command [list report_checks -from $port -to $endpoint -path_delay $delay -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1]
with_output_to_variable path_report $command
set channel [open $out/worst_$::env(MODE)_$corner.rpt w]
puts $channel $path_report
close $channel

# List the worst path's cells and the routed length of each net by layer
set block [ord::get_db_block]
set stages [open $out/stages_$::env(MODE)_$corner.tsv w]
puts $stages "pin\tcell\tmaster\tplace_um\tarrival_ps\tnet\tfanout\twire_um\tlayers"
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  set name [get_full_name $pin]
  set arrival [format %.1f [get_property $point arrival]]
  if { [get_property $pin is_port] } {
    set cell_name "port"
    set master "-"
    set place "-"
    set net_name [get_full_name [get_nets -of_objects $pin]]
  } else {
    set inst [get_cells -of_objects $pin]
    set cell_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set location [[$block findInst $cell_name] getLocation]
    set place "[format %.1f [expr {[lindex $location 0] / 1000.0}]],[format %.1f [expr {[lindex $location 1] / 1000.0}]]"
  }
  # Sum the routed wire of the pin's net by layer
  set fanout "-"
  set length "-"
  set layers "-"
  set net [$block findNet $net_name]
  if { $net ne "NULL" && [get_property $pin direction] ne "input" } {
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set by_layer [dict create]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while { [$shapes next $shape] } {
        if { [$shape isVia] } { continue }
        set layer [[$shape getTechLayer] getName]
        set span [expr {max([$shape getDX], [$shape getDY]) / 1000.0}]
        if { ![dict exists $by_layer $layer] } { dict set by_layer $layer 0.0 }
        dict set by_layer $layer [expr {[dict get $by_layer $layer] + $span}]
      }
    }
    set total 0.0
    set parts {}
    foreach layer [lsort [dict keys $by_layer]] {
      set total [expr {$total + [dict get $by_layer $layer]}]
      lappend parts "$layer:[format %.1f [dict get $by_layer $layer]]"
    }
    set length [format %.1f $total]
    set layers [join $parts " "]
  }
  puts $stages "$name\t$cell_name\t$master\t$place\t$arrival\t$net_name\t$fanout\t$length\t$layers"
}
close $stages

# List the loads of every net on the worst path with their worst slacks
proc pin_slack { pin property } {
  set value [get_property $pin $property]
  if { $value eq "" || $value > 1e20 || $value < -1e20 } { return "-" }
  return [format %.1f $value]
}
set loads [open $out/loads_$::env(MODE)_$corner.tsv w]
puts $loads "net\tload\tmaster\tsetup_slack_ps\thold_slack_ps"
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  if { [get_property $pin direction] eq "input" && ![get_property $pin is_port] } { continue }
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $load] ref_name]
    puts $loads "[get_full_name $net]\t[get_full_name $load]\t$master\t[pin_slack $load slack_max]\t[pin_slack $load slack_min]"
  }
}
close $loads

# Compare the clock at a clock gate on the path with the mean at the registers
set end_cell [get_cells -of_objects $endpoint]
set clock_pins [get_pins -quiet -of_objects $end_cell -filter "is_clock"]
if { [llength $clock_pins] == 0 } {
  set clock_pins [get_pins -quiet [get_full_name $end_cell]/CLK]
}
set register_sum 0.0
set register_count 0
foreach clock_pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $clock_pin] ref_name]
  if { ![string match *DF* $master] } { continue }
  set arrival [get_property $clock_pin arrival_max_rise]
  if { $arrival > 1e20 || $arrival < -1e20 } { continue }
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
set summary [open $out/clock_$::env(MODE)_$corner.tsv w]
puts $summary "pin\tclock_arrival_ps\tregister_mean_ps\tlead_ps"
set mean [expr {$register_sum / $register_count}]
foreach clock_pin $clock_pins {
  set arrival [get_property $clock_pin arrival_max_rise]
  puts $summary "[get_full_name $clock_pin]\t[format %.1f $arrival]\t[format %.1f $mean]\t[format %.1f [expr {$mean - $arrival}]]"
}
close $summary
puts "ready: registers' mean clock arrival [format %.1f $mean] ps over $register_count registers"
