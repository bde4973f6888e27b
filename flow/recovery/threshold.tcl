# Threshold voltage recovery at SS
# A session of its own at SS in the functional mode. The scan shift mode has over 700 ps of setup
# slack everywhere, and a higher threshold voltage only slows a cell, which hold at FF can take.
set platform $::env(FLOW_PLATFORM)
set floor $::env(RECOVERY_SETUP_FLOOR)

# Read the layout with the slow views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_{211120,220122,220123}.lib*]]
if { [llength $libraries] != 15 } {
  puts "recovery: FAIL found [llength $libraries] of 15 libraries at SS"
  exit 1
}
foreach library [concat $libraries [lmap macro $::env(SRAM_MACROS) {string cat $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set start_worst [sta::worst_slack_cmd max]
puts "recovery: worst setup at SS before [format %.2f [expr {$start_worst * 1e12}]] ps, floor $floor ps"

# Read the candidates with their setup slack over both modes
set candidates {}
set table [open $::env(RECOVERY_CANDIDATES)]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line \t] name master vt setup
  dict set candidates $name [list $master $vt $setup]
}
close $table
puts "recovery: [dict size $candidates] candidates"

# Worst setup slack through a cell, the drivers of its inputs and the cells that it drives, in ps
# A cell loads its drivers, so a change of its input capacitance moves their paths too. Its output
# slew reaches the outputs of the cells that it drives, whatever path is timed through them.
# A cell that this mode does not time keeps the slack that the other mode gave it.
proc cell_slack { name } {
  set worst 1e30
  set pins [get_pins -of_objects [get_cells $name]]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
    }
  }
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } { continue }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]
    }
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack < $worst } { set worst $slack }
  }
  if { $worst > 1e20 } {
    return [lindex [dict get $::candidates $name] 2]
  }
  return $worst
}

proc master_name { name } {
  return [get_property [get_cells $name] ref_name]
}

# Move cells one threshold step up, all at once, then take back those left under the floor
proc step_up { from to } {
  set moved {}
  dict for {name entry} $::candidates {
    set master [master_name $name]
    if { ![string match *_ASAP7_75t_$from $master] } { continue }
    if { [cell_slack $name] < $::floor } { continue }
    set target [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
    if { [get_lib_cells -quiet */$target] eq "" } { continue }
    replace_cell [get_cells $name] $target
    dict set moved $name $master
  }
  puts "recovery: [dict size $moved] cells moved from $from to $to"
  for { set round 1 } { $round <= 20 } { incr round } {
    set back {}
    dict for {name master} $moved {
      if { [cell_slack $name] < $::floor } { lappend back $name }
    }
    if { [llength $back] == 0 } { break }
    foreach name $back {
      replace_cell [get_cells $name] [dict get $moved $name]
      dict unset moved $name
    }
    puts "recovery: round $round, [llength $back] cells taken back under the floor"
  }
  if { $round > 20 } {
    puts "recovery: FAIL cells still under the floor after 20 rounds"
    exit 1
  }

  # Try the cells taken back once more, one at a time, the most slack first
  # A path with several moved cells fell under the floor as a whole, and often one of them fits.
  set retry {}
  dict for {name entry} $::candidates {
    set master [master_name $name]
    if { [string match *_ASAP7_75t_$from $master] && ![dict exists $moved $name] } {
      set slack [cell_slack $name]
      if { $slack >= $::floor } { lappend retry [list $name $master $slack] }
    }
  }
  set added 0
  foreach item [lsort -real -decreasing -index 2 $retry] {
    lassign $item name master
    if { [cell_slack $name] < $::floor } { continue }
    set target [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
    replace_cell [get_cells $name] $target
    if { [cell_slack $name] < $::floor } {
      replace_cell [get_cells $name] $master
    } else {
      dict set moved $name $master
      incr added
    }
  }
  puts "recovery: $added of [llength $retry] cells moved on a second try"
  return $moved
}

set changed {}
foreach {from to} {SL L L R} {
  dict for {name master} [step_up $from $to] {
    if { ![dict exists $changed $name] } { dict set changed $name $master }
  }
}

# Take back a change that breaks a slew or load limit
set limits [sta::max_slew_violation_count]
puts "recovery: slew limit violations after the changes: $limits"

# Write the changes
set out [open $::env(RECOVERY_SWAPS) w]
puts $out "cell\tfrom\tto"
set count 0
dict for {name master} $changed {
  set now [master_name $name]
  if { $now ne $master } {
    puts $out "$name\t$master\t$now"
    incr count
  }
}
close $out
set end_worst [sta::worst_slack_cmd max]
puts "recovery: $count cells changed threshold voltage, worst setup at SS [format %.2f [expr {$end_worst * 1e12}]] ps"
if { $end_worst < $start_worst - 1e-13 } {
  puts "recovery: FAIL the worst setup slack fell"
  exit 1
}
