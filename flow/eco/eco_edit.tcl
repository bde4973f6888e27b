# ECO edit of the routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# Keep the start cells and their places apart from the new ones
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}
puts "eco: [dict size $start_cells] cells in the start layout"

# Find the net that an edit names
proc edit_net { spec } {
  set block [ord::get_db_block]
  switch [lindex $spec 0] {
    net {
      set net [$block findNet [lindex $spec 1]]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block [lindex $spec 1]]
      }
      return $net
    }
    pin {
      set inst [$block findInst [lindex $spec 1]]
      if { $inst == "NULL" } { error "eco: no cell [lindex $spec 1] in the layout" }
      set iterm [$inst findITerm [lindex $spec 2]]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        error "eco: [lindex $spec 1]/[lindex $spec 2] drives no net in the layout"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $spec 1]]
      if { $bterm == "NULL" } { error "eco: no port [lindex $spec 1]" }
      return [$bterm getNet]
    }
  }
  error "eco: unknown edit $spec"
}

# Route the edits incrementally, so that the router knows every net that they touch
source $::env(FLOW_DIR)/route/pre_global_route.tcl
global_route -start_incremental

# Add the cones of the changed registers
set new_cells {}
set old_data_nets {}
set changed_registers {}
set edits [open $::env(ECO_EDITS)]
while { [gets $edits line] >= 0 } {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      set master [$db findMaster [lindex $fields 2]]
      if { $master == "NULL" } { error "eco: no master [lindex $fields 2]" }
      if { [$block findInst [lindex $fields 1]] != "NULL" } { error "eco: [lindex $fields 1] exists" }
      lappend new_cells [odb::dbInst_create $block $master [lindex $fields 1]]
    }
    pin {
      set inst [$block findInst [lindex $fields 1]]
      [$inst findITerm [lindex $fields 2]] connect [edit_net [lrange $fields 3 end]]
    }
    data {
      set inst [$block findInst [lindex $fields 1]]
      if { $inst == "NULL" } { error "eco: no register [lindex $fields 1] in the layout" }
      set iterm [$inst findITerm [lindex $fields 2]]
      set old_net [$iterm getNet]
      set new_net [edit_net [lrange $fields 3 end]]
      $iterm disconnect
      $iterm connect $new_net
      lappend old_data_nets $old_net
      lappend changed_registers [lindex $fields 1]
    }
  }
}
close $edits
puts "eco: [llength $new_cells] cells added, [llength $changed_registers] register inputs moved"

# Remove the logic that no longer drives anything
proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr loads }
  }
  return [expr { $loads + [llength [$net getBTerms]] }]
}

set removed [open $::env(ECO_REMOVED) w]
set removed_count 0
set lost_loads {}
set queue $old_data_nets
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [catch { $net getName }] || [net_loads $net] > 0 || [$net isSpecial] } { continue }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { lappend drivers [$iterm getInst] }
  }
  set dead 1
  foreach inst $drivers {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
      set dead 0
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [net_loads [$iterm getNet]] > 0 } {
        set dead 0
      }
    }
  }
  if { !$dead } { continue }
  foreach inst $drivers {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] } { continue }
      if { [$iterm isInputSignal] } { lappend inputs [$iterm getNet] }
      if { [$iterm isOutputSignal] } { lappend outputs [$iterm getNet] }
    }
    puts $removed "[$inst getName]\t[[$inst getMaster] getName]"
    lappend lost_loads {*}$inputs
    incr removed_count
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if { ![catch { $output getName }] && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        odb::dbNet_destroy $output
      }
    }
    lappend queue {*}$inputs
  }
  if { ![catch { $net getName }] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
close $removed
puts "eco: $removed_count cells removed that drove nothing"

# Put each new cell at the mean of the cells that it connects to
# Start cells hold their places, so the new cells settle between them in a few rounds.
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] {0 0}
}
proc neighbour_places { inst position } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst } { continue }
      set name [$neighbour getName]
      if { [dict exists $position $name] } {
        set point [dict get $position $name]
        if { $point != {0 0} } { lappend points $point }
      } else {
        lassign [$neighbour getLocation] x y
        lappend points [list $x $y]
      }
    }
  }
  return $points
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $new_cells {
    set points [neighbour_places $inst $position]
    if { [llength $points] == 0 } { continue }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 0] }]
      set sum_y [expr { $sum_y + [lindex $point 1] }]
    }
    dict set position [$inst getName] [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Take the fillers out, to be laid again after routing
remove_fillers

# Hold every start cell in place through placement and repair
# The repairs legalize the cells that they add and would otherwise push start cells aside.
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $held] start cells held in place"

# Spread the new cells from there by density and congestion, then legalize them with the padding rule
# At their mean places the cones crowd the output stage, and the router then overflows there.
source $::env(PLATFORM_DIR)/padding.tcl
global_placement -incremental -skip_io -density $::env(ECO_PLACE_DENSITY) -routability_driven
detailed_placement
check_placement -verbose

# Report how far the new cells moved from their first places
set moved_total 0
set moved_most 0
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set distance [expr { (abs($lx - $x) + abs($ly - $y)) / 1000.0 }]
  set moved_total [expr { $moved_total + $distance }]
  if { $distance > $moved_most } { set moved_most $distance }
}
puts [format "eco: new cells legalized, mean move %.2f um, largest %.2f um" \
  [expr { $moved_total / max(1, [llength $new_cells]) }] $moved_most]

# Keep every start cell and every net that the edit left alone from the repairs
# Only paths that the change moved are then repaired. The nets of the leaf registers, which gained
# loads, and the nets of cells added so far may be buffered.
proc keep_start { start_cells } {
  set block [ord::get_db_block]
  set kept {}
  set open_nets {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" } { dict set open_nets [[$iterm getNet] getName] 1 }
      }
    } elseif { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  foreach net [$block getNets] {
    if { ![dict exists $open_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  return $kept
}

proc release_start { kept } {
  foreach object $kept {
    if { ![catch { $object getName }] } { $object setDoNotTouch 0 }
  }
}

proc added_cells { start_cells } {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } { lappend added $inst }
  }
  return $added
}

proc report_changed { changed_registers label } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "eco: $label, worst $delay paths at the $corner corner into the changed registers"
      report_checks -path_delay $delay -corner $corner \
        -to [get_pins [lmap name $changed_registers { string cat $name /D }]] \
        -format end -group_path_count 5 -digits 1
    }
  }
  puts "eco: $label, worst slack of the whole layout"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repair slew, load and timing of the new logic on estimated wires
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set kept [keep_start $start_cells]
puts "eco: [llength $kept] cells and nets kept from repair"
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
release_start $kept
detailed_placement
check_placement -verbose
set added [added_cells $start_cells]
puts "eco: [llength $added] cells added with the first repair"

# Route the touched nets globally
# These are the nets of the new cells and of the moved register inputs, and the nets that lost a
# load to the removed logic, whose old wires still reach the empty pin.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } { dict set touched [$net getName] 1 }
  }
}
foreach net $lost_loads {
  if { ![catch { $net getName }] } { dict set touched [$net getName] 1 }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
report_changed $changed_registers "after the first repair"

# Repair again on global routes, where the new wires are known
# The router follows the repair's changes itself between the two incremental calls.
global_route -start_incremental
set kept [keep_start $start_cells]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
release_start $kept
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
report_changed $changed_registers "after the repair on global routes"

# List the nets that the ECO routes
set added [added_cells $start_cells]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } { dict set touched [$net getName] 1 }
  }
}
set touched_list [open $::env(ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  if { [$block findNet $name] != "NULL" } { puts $touched_list $name }
}
close $touched_list
set added_list [open $::env(ECO_ADDED) w]
foreach inst $added {
  puts $added_list "[$inst getName]\t[[$inst getMaster] getName]"
}
close $added_list
puts "eco: [llength $added] cells added, $removed_count removed, [dict size $touched] nets routed again"

foreach inst $held {
  $inst setPlacementStatus PLACED
}
orfs_write_db $::env(RESULTS_DIR)/7_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_eco_grt.sdc
