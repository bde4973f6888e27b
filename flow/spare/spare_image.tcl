# Spare cell picture

# Read the views and the final DEF of the layout with spares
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

# Mark the spares by kind
# A spare is a micron wide or less, so each is drawn as a coloured square label at its place.
set kinds {
  0 {flops {^SDFH}}
  1 {gates {^(INV|NAND2|NOR2|AND2|OR2|XOR2)x}}
  2 {AND-OR {^AO2}}
  3 {{buffers and ties} {^(BUF|TIELO)x}}
}
set colours {0 "#00ff00" 1 "#ffff00" 2 "#00ffff" 3 "#ff00ff"}
set counts [dict create 0 0 1 0 2 0 3 0]
set rows {}
set list [open $::env(SPARE_LIST)]
gets $list
while {[gets $list line] >= 0} {
  lappend rows [split $line "\t"]
}
close $list

# Draw the flops last, so that the other kinds of their group do not hide them
set flops [lsearch -all -inline -index 2 -glob $rows SDF*]
set others [lsearch -all -inline -index 2 -not -glob $rows SDF*]
foreach row [concat $others $flops] {
  lassign $row name group master
  set inst [$block findInst $name]
  if {$inst == "NULL"} { error "spare_image: $name is not in the layout" }
  set found 0
  dict for {highlight kind} $kinds {
    if {[regexp [lindex $kind 1] $master]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
      gui::add_label $x $y "\u25a0" center [dict get $colours $highlight] 4
      dict incr counts $highlight
      set found 1
      break
    }
  }
  if {!$found} { error "spare_image: no kind for $master" }
}
puts "spare_image: [join [dict values $counts] {, }] spares marked"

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
set x 0
dict for {highlight kind} $kinds {
  gui::add_label $x -10 "[lindex $kind 0] ([dict get $counts $highlight])" {top left} [dict get $colours $highlight] 9
  set x [expr {$x + 52}]
}
gui::add_label 0 -16 "Release 1.3 on the routed layout of release 1.2. Other cells, wires and fill are not shown." {top left} "#b0b0b0" 8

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
puts "spare_image: $::env(IMAGE)"
