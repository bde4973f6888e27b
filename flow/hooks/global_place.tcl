# Global placement checks
set block [ord::get_db_block]

# Fail on unconstrained endpoints and on ports without a delay
# The timer words each warning by count ("There is 1 unconstrained endpoint.", "There are 2 ..."),
# so every warning line is read, and a line or name that is not understood is a fault too. The
# reset pins have no input delay, because their paths are bounded by set_max_delay from the pin.
with_output_to_variable setup_messages {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints
}
set exempt {tex_rst_n cfg_rst_n}
set faults {}
set kind ""
foreach line [split $setup_messages "\n"] {
  if { [string trim $line] eq "" } { continue }
  if { [regexp {^Warning: There (?:is|are) (\d+) (input ports? missing set_input_delay|output ports? missing set_output_delay|unconstrained endpoints?)\.$} $line -> count kind] } {
    continue
  }
  if { $kind ne "" && [regexp {^  (\S+)$} $line -> name] } {
    if { [string match "input port*" $kind] && [lsearch -exact $exempt $name] >= 0 } { continue }
    lappend faults "$name ($kind)"
    continue
  }
  lappend faults "unread line: $line"
}
if { [llength $faults] > 0 } {
  puts $setup_messages
  utl::error FLW 911 "[llength $faults] unconstrained timing endpoints or ports: [lrange $faults 0 9]"
}
puts "global_place: no unconstrained endpoint, and every port but the resets has its delays"

# Fail on a supply pin without a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $floating < 10 } { puts "global_place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      incr floating
    }
  }
}
if { $floating > 0 } { utl::error FLW 912 "$floating supply pins without a net" }
puts "global_place: every supply pin has a net"

# Fail on a macro that is unfixed, off the core or grid, or overlapping another
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0 } {
    puts "global_place: macro $name is [$inst getPlacementStatus]"
    incr illegal
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "global_place: macro $name leaves the core"
    incr illegal
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    puts "global_place: macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      puts "global_place: macro $name overlaps $other_name"
      incr illegal
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { $illegal > 0 } { utl::error FLW 913 "$illegal macro placement faults" }
puts "global_place: [llength $boxes] macros fixed, inside the core, on grid and apart"
