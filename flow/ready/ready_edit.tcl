# Edit of release 1.4's routed layout for the fill address input
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Read the change list, without its comments
set rows {}
set table [open $::env(READY_CHANGE)]
while { [gets $table line] >= 0 } {
  if { $line eq "" || [string index $line 0] eq "#" } { continue }
  lappend rows [split $line \t]
}
close $table

# Route the edits incrementally, so that the router knows every net that they touch
source $::env(FLOW_DIR)/route/pre_global_route.tcl
global_route -start_incremental

# Give each cell its new master
# A cell that keeps its width keeps its pin shapes and wires. A wider cell is legalized below.
set grown {}
set start_places {}
set swapped 0
set resized [open $::env(READY_RESIZED) w]
foreach row $rows {
  lassign $row name from to
  set inst [$block findInst $name]
  if { $inst == "NULL" } { error "ready: no cell $name in the layout" }
  if { [[$inst getMaster] getName] ne $from } { error "ready: $name is [[$inst getMaster] getName], not $from" }
  set master [$db findMaster $to]
  if { $master == "NULL" } { error "ready: no master $to" }
  set old_width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  dict set start_places $name [list [$box xMin] [$box yMin]]
  $inst swapMaster $master
  puts $resized "$name\t$from\t$to"
  incr swapped
  if { [$master getWidth] > $old_width } { lappend grown $inst }
}
close $resized
puts "ready: $swapped cells take new masters, [llength $grown] of them wider"

# Clear the fill around each wider cell
# Rows are full of fill, so the legalizer needs free sites next to the cell. The window reaches
# two rows up and down and a few microns across, enough for the cell and its neighbours' padding.
set window_x [expr { int($::env(READY_WINDOW_X_UM) * 1000) }]
set window_y [expr { int($::env(READY_WINDOW_Y_UM) * 1000) }]
set cleared 0
foreach inst $grown {
  set box [$inst getBBox]
  set x_low [expr { [$box xMin] - $window_x }]
  set x_high [expr { [$box xMax] + $window_x }]
  set y_low [expr { [$box yMin] - $window_y }]
  set y_high [expr { [$box yMax] + $window_y }]
  foreach other [$block getInsts] {
    if { [[$other getMaster] getType] ne "CORE_SPACER" } { continue }
    set other_box [$other getBBox]
    if { [$other_box xMax] <= $x_low || [$other_box xMin] >= $x_high } { continue }
    if { [$other_box yMax] <= $y_low || [$other_box yMin] >= $y_high } { continue }
    odb::dbInst_destroy $other
    incr cleared
  }
}
puts "ready: $cleared fill cells cleared around the wider cells"

# Hold every other cell in place and legalize the wider ones with the padding rule
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $grown $inst] >= 0 } { continue }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report each wider cell's move, lower left corner against lower left corner
set moved [open $::env(READY_MOVED) w]
foreach inst $grown {
  lassign [dict get $start_places [$inst getName]] x y
  set box [$inst getBBox]
  set new_x [$box xMin]
  set new_y [$box yMin]
  set distance [expr { (abs($new_x - $x) + abs($new_y - $y)) / 1000.0 }]
  puts $moved "[$inst getName]\t[format %.3f [expr {$x / 1000.0}]],[format %.3f [expr {$y / 1000.0}]]\t[format %.3f [expr {$new_x / 1000.0}]],[format %.3f [expr {$new_y / 1000.0}]]\t[format %.3f $distance]"
  puts "ready: [$inst getName] legalized [format %.3f $distance] um from its place"
}
close $moved

# Route every net of a wider cell again
set touched {}
foreach inst $grown {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } { continue }
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
}
puts "ready: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_ready.rpt

set touched_list [open $::env(READY_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_list $name
}
close $touched_list

orfs_write_db $::env(RESULTS_DIR)/7_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_eco_grt.sdc
