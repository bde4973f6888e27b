# ECO picture

# Read the views and the final DEF of the ECO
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

# Mark the cells that the ECO added and the registers whose input it moved
# The DEF escapes the brackets of bus names, which the lists give plain.
set layout_name {}
foreach inst [$block getInsts] {
  dict set layout_name [string map {\\ ""} [$inst getName]] [$inst getName]
}
proc mark {path group} {
  upvar layout_name layout_name
  set count 0
  set list [open $path]
  while {[gets $list line] >= 0} {
    set name [lindex [split $line "\t"] 0]
    if {![dict exists $layout_name $name]} { error "eco_image: $name is not in the layout" }
    gui::highlight_inst [dict get $layout_name $name] $group
    incr count
  }
  close $list
  return $count
}
set added [mark $::env(ECO_ADDED) 3]
set changed [mark $::env(ECO_CHANGED) 1]
puts "eco_image: $added added cells and $changed changed registers marked"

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
gui::add_label 0 -10 "cells added by the ECO ($added)" {top left} "#ff00ff" 9
gui::add_label 80 -10 "registers with a new next state ($changed)" {top left} "#ffff00" 9
gui::add_label 0 -16 "Release 1.1 on the routed layout of release 1.0. Other cells, wires and fill are not shown." {top left} "#b0b0b0" 8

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
puts "eco_image: $::env(IMAGE)"
