# Picture of the region that release 1.6 changes

# Read the views and the final DEF of release 1.6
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

# Mark each changed cell and highlight its nets
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
set changed 0
set nets {}
set table [open $::env(READY_RESIZED)]
while { [gets $table line] >= 0 } {
  lassign [split $line "\t"] name from to
  set inst [$block findInst $name]
  if { $inst == "NULL" } { error "ready_image: $name is not in the layout" }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $scale }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $scale }]
  # Stagger the labels, since the cells sit within a few microns of each other
  set label [string map {_ASAP7_75t_ " "} $to]
  gui::add_label $x $y "\u25a0" center "#ff3030" 7
  gui::add_label [expr { $x + 1.0 }] [expr { $y + 1.2 * $changed - 2.4 }] $label {left center} "#ff3030" 7
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } { continue }
    dict set nets [$net getName] 1
  }
  set x_low [expr { min($x_low, $x) }]
  set y_low [expr { min($y_low, $y) }]
  set x_high [expr { max($x_high, $x) }]
  set y_high [expr { max($y_high, $y) }]
  incr changed
}
close $table
foreach name [dict keys $nets] {
  select -type Net -name $name -highlight 0
}

# Take in the fill address clock gate at the end of the worst path
set gate [$block findInst u_cache.u_fill_ports.u_address_gate.u_icg]
if { $gate == "NULL" } { error "ready_image: no fill address clock gate" }
set box [$gate getBBox]
set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $scale }]
set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $scale }]
gui::add_label $x $y "\u25a0 fill address clock gate" {left center} "#40a0ff" 7
set x_low [expr { min($x_low, $x) - 8 }]
set y_low [expr { min($y_low, $y) - 8 }]
set x_high [expr { max($x_high, $x) + 14 }]
set y_high [expr { max($y_high, $y) + 8 }]
puts "ready_image: $changed changed cells and [dict size $nets] nets marked"

# Show the cells and the highlighted wires alone
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Power Ground Clock} {
  lappend options -display_option [list Nets/$kind false]
}
lappend options -display_option {{Instances/Physical/Fill cell} false}
lappend options -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false}
lappend options -display_option {Misc/Instances/Names false}
set resolution [expr { ($x_high - $x_low) / $::env(IMAGE_WIDTH) }]
save_image -resolution $resolution -area [list $x_low $y_low $x_high $y_high] {*}$options $::env(IMAGE)
puts "ready_image: $::env(IMAGE)"
