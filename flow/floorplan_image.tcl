# Floorplan picture

# Read the views and the final DEF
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

# Colour the cells of each unit
# Synthesis flattens the logic, so only the registers and the instantiated cells keep the name of
# their unit. The unnamed logic and buffers are left out of the picture.
set units_shown {
  u_front_end {0 "#00ff00" "front end"}
  u_cache {1 "#ffff00" "cache"}
  u_output_path {3 "#ff00ff" "output stage"}
  u_control {2 "#00ffff" "control"}
}
set shown {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[[$inst getMaster] isBlock] || ![dict exists $units_shown $unit]} continue
  gui::highlight_inst [$inst getName] [lindex [dict get $units_shown $unit] 0]
  dict incr shown $unit
}
dict for {unit count} $shown {
  puts "floorplan_image: $count cells of $unit"
}

# Label the macros
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(data_low|data_high|tag_ram|data)\.} [$inst getName] -> bank kind]} {
    error "floorplan_image: cannot name macro [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  set lines [list "bank $bank" [dict get {data_low "data low" data_high "data high" tag_ram tag data data} $kind]]

  # Set the tag labels higher, because each tag macro abuts a data macro.
  if {$kind eq "tag_ram"} { set y [expr {$y + 10}] }
  foreach line $lines {
    gui::add_label $x $y $line center white 7
    set y [expr {$y - 3.5}]
  }
  incr macros
}
puts "floorplan_image: $macros macros labelled"

# Mark every pin and name the pin groups outside their edge
set die [$block getDieArea]
set width [expr {[$die xMax] / double($scale)}]
set height [expr {[$die yMax] / double($scale)}]
set groups {
  req_ request res_ result fill_addr "fill address" fill_data "fill data" reg_ register scan_ scan
  tex_ "clocks, resets" cfg_ "clocks, resets"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  foreach {prefix label} $groups {
    if {[string match $prefix* $name]} {
      set group $label
      break
    }
  }
  if {$group eq ""} { error "floorplan_image: port $name belongs to no pin group" }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  gui::add_label $x $y "\u25a0" center white 4
  lappend pins($group) $x $y
}
foreach group [array names pins] {
  set xs [lmap {x y} $pins($group) {set x}]
  set ys [lmap {x y} $pins($group) {set y}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {$x < 1} {
    gui::add_label -2 $y $group {right center} white 8
  } elseif {$x > $width - 1} {
    gui::add_label [expr {$width + 2}] $y $group {left center} white 8
  } elseif {$y < 1} {
    gui::add_label $x -2 $group {top center} white 8
  } else {
    gui::add_label $x [expr {$height + 2}] $group {bottom center} white 8
  }
}

# Add the legend under the die
set x 0
dict for {unit setting} $units_shown {
  lassign $setting group colour label
  gui::add_label $x -10 $label {top left} $colour 9
  set x [expr {$x + 36}]
}
gui::add_label 0 -16 "Registers and clock gates by unit. Logic, buffers and wires are not shown." {top left} "#b0b0b0" 8

# Show the outline, macros and highlighted cells alone
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Clock} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
lappend options -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false}
set margin 18
set resolution [expr {($width + 2 * $margin) / $::env(IMAGE_WIDTH)}]
save_image -resolution $resolution -area [list -$margin -22 [expr {$width + $margin}] [expr {$height + 8}]] {*}$options \
  $::env(IMAGE)
puts "floorplan_image: $::env(IMAGE)"
