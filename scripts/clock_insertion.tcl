# Clock insertion delay at the slow corner

set platform $::env(FLOW_PLATFORM)
set clock $::env(CLOCK)
set limit $::env(LIMIT_PS)

# Read the views at SS, 0.63 V, 100 C
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_{211120,220122,220123}.lib*]]
if { [llength $libraries] != 15 } {
  puts "clock_insertion: FAIL found [llength $libraries] of 15 slow-corner libraries"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
puts "clock_insertion: [llength $libraries] slow-corner libraries and the SRAM views read"

# Read the layout, its constraints and its extracted parasitics
read_def $::env(STAGE_DEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
puts "clock_insertion: $::env(STAGE_DEF) with $::env(STAGE_SPEF)"

# Read the earliest and latest arrival at the register and SRAM clock pins
with_output_to_variable latency { report_clock_latency -clock $clock -digits 1 }
puts $latency
set found [regexp {rise -> rise.*?\n\s*([\d.]+)\s+\S*\s*network latency (\S+)\n\s+([\d.]+) network latency (\S+)\n-+\n\s*([\d.]+)\s+([\d.]+) latency} \
  $latency -> early_value early_pin late_value late_pin early late]
if { !$found } {
  puts "clock_insertion: FAIL the latency report of $clock was not read"
  exit 1
}

# List the cells between the clock port and a sink, walking back through each cell's clock input
proc clock_stages { sink_name } {
  set stages {}
  set pin [get_pins $sink_name]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] == 0 } { break }
    set inst [get_cells -of_objects $driver]
    lappend stages "[get_full_name $inst] ([get_property $inst ref_name])"
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    set clock_inputs [lmap input $inputs { expr { [get_property $input lib_pin_name] in {A CLK} ? $input : [continue] } }]
    if { [llength $clock_inputs] != 1 } { break }
    set pin [lindex $clock_inputs 0]
  }
  return [lreverse $stages]
}
foreach {which pin} [list earliest $early_pin latest $late_pin] {
  set stages [clock_stages $pin]
  puts "clock_insertion: $which sink behind [llength $stages] cells: [join $stages {, }]"
}

# Judge the latest arrival against the cap
puts "clock_insertion: $clock earliest $early ps at $early_pin, latest $late ps at $late_pin, spread [format %.1f [expr { $late - $early }]] ps"
if { $late > $limit } {
  puts "clock_insertion: FAIL insertion delay of $clock is $late ps, above $limit ps"
  exit 1
}
puts "clock_insertion: PASS insertion delay of $clock is $late ps, at most $limit ps"
