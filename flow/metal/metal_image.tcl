# Metal-only change picture

# Read the views and the final DEF of release 1.4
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

# Read the edits of the change
set used {}
set nets {}
set edits [open $::env(METAL_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    use { dict set used [lindex $fields 1] [lindex $fields 2] }
    reroute { lappend nets [lindex $fields 1] }
  }
}
close $edits

# Draw the free spares small and grey, the used ones large with their gate names
set free 0
set list [open $::env(SPARE_LIST)]
gets $list
while {[gets $list line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {[dict exists $used $name]} { continue }
  set box [[$block findInst $name] getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}] \
    "\u25aa" center "#707070" 3
  incr free
}
close $list
dict for {name gate} $used {
  set inst [$block findInst $name]
  if {$inst == "NULL"} { error "metal_image: $name is not in the layout" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  gui::add_label $x $y "\u25a0" center "#ff3030" 6
}
puts "metal_image: [dict size $used] used and $free free spares marked"

# Highlight the wires of every net that the change routed again
set drawn 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net == "NULL"} { error "metal_image: no net $name" }
  select -type Net -name [$net getName] -highlight 0
  incr drawn
}
puts "metal_image: $drawn nets highlighted"

# Name the macros by bank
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
gui::add_label 0 -10 "used spares ([dict size $used])" {top left} "#ff3030" 9
gui::add_label 52 -10 "free spares ($free)" {top left} "#909090" 9
gui::add_label 104 -10 "wires of the $drawn nets routed again" {top left} "#40ff40" 9
gui::add_label 0 -16 "Release 1.4 on the routed layout of release 1.3. Other cells, wires and fill are not shown." {top left} "#b0b0b0" 8

# Show the outline, macros, marks and highlighted wires alone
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
puts "metal_image: $::env(IMAGE)"
