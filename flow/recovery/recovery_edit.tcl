# Recovery edit of the routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Read a table of the plan, without its header
proc read_rows { path } {
  set rows {}
  set table [open $path]
  gets $table
  while { [gets $table line] >= 0 } {
    if { $line ne "" } { lappend rows [split $line \t] }
  }
  close $table
  return $rows
}

# Take the fillers out, to be laid again after routing
remove_fillers

# Move cells to their new threshold voltage
# The flavours of a cell share one footprint and pin shapes, so no wire changes. This comes before
# the incremental global route, which would otherwise route every net of a changed cell again.
set resized [open $::env(RECOVERY_RESIZED) w]
set swapped 0
foreach row [read_rows $::env(RECOVERY_SWAPS)] {
  lassign $row name from to
  set inst [$block findInst $name]
  if { $inst == "NULL" } { error "recovery: no cell $name in the layout" }
  if { [[$inst getMaster] getName] ne $from } { error "recovery: $name is [[$inst getMaster] getName], not $from" }
  set master [$db findMaster $to]
  if { $master == "NULL" } { error "recovery: no master $to" }
  $inst swapMaster $master
  puts $resized "$name\t$from\t$to"
  incr swapped
}
close $resized
puts "recovery: $swapped cells moved to a higher threshold voltage"

# Route the edits incrementally, so that the router knows every net that they touch
source $::env(FLOW_DIR)/route/pre_global_route.tcl
global_route -start_incremental

# Remove hold buffers, each buffer's loads taken over by its input net
set removed [open $::env(RECOVERY_REMOVED) w]
set touched {}
set count 0
foreach row [read_rows $::env(RECOVERY_REMOVALS)] {
  set name [lindex $row 0]
  set inst [$block findInst $name]
  if { $inst == "NULL" } { error "recovery: no hold buffer $name in the layout" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input == "NULL" || $output == "NULL" } { error "recovery: $name is not connected" }
  if { [llength [$output getBTerms]] > 0 } { error "recovery: $name drives a port" }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } { lappend loads $iterm }
  }
  set box [$inst getBBox]
  puts $removed "$name\t[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  dict set touched [$input getName] 1
  incr count
}
close $removed
puts "recovery: $count hold buffers removed"

# Route the nets that took over the loads again
# A net between two removed buffers of one chain is gone, and its loads sit on the chain's input net.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    dict unset touched $name
    continue
  }
  if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
}
puts "recovery: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_recovery.rpt

set touched_list [open $::env(RECOVERY_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_list $name
}
close $touched_list

orfs_write_db $::env(RESULTS_DIR)/7_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_eco_grt.sdc
