# Timing model and parasitics read-back at one corner

set platform $::env(FLOW_PLATFORM)
set corner $::env(CORNER)
set process [string toupper $corner]
set model $::env(VIEWS_DIR)/cube_gather_${corner}.lib
set spef $::env(VIEWS_DIR)/cube_gather_${corner}.spef

# Read the timing model
read_liberty $model
set cell [get_lib_cells -quiet cube_gather_${corner}/cube_gather]
if {$cell eq ""} {
  puts "views_check: FAIL [file tail $model] has no cell cube_gather"
  exit 1
}
puts "views_check: [file tail $model] read, cell cube_gather with [llength [get_lib_pins cube_gather_${corner}/cube_gather/*]] pins"

# Read the corner's cells and link the netlist
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]] {
  read_liberty $library
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(VIEWS_DIR)/cube_gather.v
link_design cube_gather

# Read the parasitics onto it
# Extraction skips nets with a driver and no load (the unused outputs of adders, for example), so
# only an unannotated driver with a load counts as a miss.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers?\.} $annotation -> unannotated]} {
  puts "views_check: FAIL no annotation report for [file tail $spef]"
  exit 1
}
set dangling 0
set missed {}
foreach name [lrange [split [string trim [lindex [regexp -inline {unannotated drivers?\.\n(.*?)\nFound} $annotation] 1]] \n] 0 end] {
  set name [string trim $name]
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr dangling
  } else {
    lappend missed $name
  }
}
if {$dangling + [llength $missed] != $unannotated || [llength $missed] > 0} {
  puts "views_check: FAIL [file tail $spef] leaves [llength $missed] loaded drivers unannotated, [lrange $missed 0 9]"
  exit 1
}
puts "views_check: [file tail $spef] read onto cube_gather.v, every loaded driver annotated, $dangling drivers without a load skipped"
