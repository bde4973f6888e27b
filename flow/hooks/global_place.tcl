# Global placement checks
set block [ord::get_db_block]

# Fail on unconstrained endpoints
with_output_to_variable setup_messages { check_setup -unconstrained_endpoints }
if { [regexp {There are (\d+) unconstrained endpoints} $setup_messages -> count] } {
  check_setup -verbose -unconstrained_endpoints
  utl::error FLW 911 "$count unconstrained timing endpoints"
}
puts "global_place: no unconstrained endpoint"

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
