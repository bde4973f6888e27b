# Recovery picture

# Read the views and the final DEF of the recovery
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Mark the cells that moved to a higher threshold voltage
# The DEF escapes the brackets of bus names, which the lists give plain.
set layout_name {}
foreach inst [$block getInsts] {
  dict set layout_name [string map {\\ ""} [$inst getName]] [$inst getName]
}
set changed 0
set list [open $::env(RECOVERY_RESIZED)]
while {[gets $list line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {![dict exists $layout_name $name]} { error "recovery_image: $name is not in the layout" }
  gui::highlight_inst [dict get $layout_name $name] 2
  incr changed
}
close $list

# Mark the removed hold buffers at their old places
# Each is drawn as a copy of its cell, which this session alone holds.
set removed 0
set list [open $::env(RECOVERY_REMOVED)]
while {[gets $list line] >= 0} {
  lassign [split $line "\t"] name master x1 y1 x2 y2
  if {$y2 eq ""} { error "recovery_image: no place for $name" }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] "removed_$name"]
  $copy setLocation $x1 $y1
  $copy setPlacementStatus PLACED
  gui::highlight_inst [$copy getName] 0
  incr removed
}
close $list
puts "recovery_image: $changed changed cells and $removed removed hold buffers marked"

# Outline the macros by name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  gui::add_label $x $y "bank $bank" center white 7
}

# Add the legend under the die
set die [$block getDieArea]
set width [expr {[$die xMax] / double($scale)}]
set height [expr {[$die yMax] / double($scale)}]
gui::add_label 0 -10 "cells moved to a higher threshold voltage ($changed)" {top left} "#00ffff" 9
gui::add_label 110 -10 "removed hold buffers ($removed)" {top left} "#00ff00" 9
gui::add_label 0 -16 "Release 1.2 on the routed layout of release 1.1. Other cells, wires and fill are not shown." {top left} "#b0b0b0" 8

# Show the outline, macros and marked cells alone
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Clock} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
lappend options -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false}
set margin 6
set resolution [expr {($width + 2 * $margin) / $::env(IMAGE_WIDTH)}]
save_image -resolution $resolution -area [list -$margin -22 [expr {$width + $margin}] [expr {$height + 4}]] {*}$options \
  $::env(IMAGE)
puts "recovery_image: $::env(IMAGE)"
