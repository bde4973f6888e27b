# Worst paths into the registers of a change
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
  puts "metal: FAIL found [llength $libraries] of 15 libraries at $process"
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

# Report the worst setup or hold path into the data pin of each changed register
set check [dict get {slow max fast min} $corner]
set registers [split [string trim [read [open $::env(CHANGED_REGISTERS)]]] "\n"]
set report [open $::env(PATH_REPORT) w]
foreach register $registers {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/D"]
  if { [llength $pin] != 1 } {
    puts "metal: FAIL no data pin of $register"
    exit 1
  }
  set path [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts $report "$::env(MODE)\t$corner\t$register\t[format %.3f $slack]\t$start"
  report_checks -to $pin -path_delay $check -digits 3 >> $::env(PATH_DETAIL)
}
close $report
puts "metal: $::env(MODE) at $process, [llength $registers] changed registers timed"
