# Abstract read-back

set platform $::env(FLOW_PLATFORM)
set lef $::env(VIEWS_DIR)/cube_gather.lef

# Read the abstract over the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster cube_gather]
if {$master eq "NULL"} {
  puts "views_check: FAIL [file tail $lef] has no macro cube_gather"
  exit 1
}
puts "views_check: [file tail $lef] read, macro cube_gather [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"

# Check the supply pins on M7
foreach name {VDD VSS} {
  set term [$master findMTerm $name]
  set straps 0
  if {$term ne "NULL"} {
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} { incr straps }
      }
    }
  }
  if {$straps == 0} {
    puts "views_check: FAIL no $name pin on M7"
    exit 1
  }
  puts "views_check: $name on M7, $straps shapes"
}

# Check the obstructions
set counts {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} { dict incr counts [[$box getTechLayer] getName] }
}
# Check that the reserved M7 tracks stay open
# A reserved track is 0.032 um wide from x = 0.256k um, and the cluster's wire on it needs 0.032 um
# of spacing on each side.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {round(0.256 * $units)}]
set band [expr {round(0.032 * $units)}]
set blocked 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
  for {set track [expr {[$box xMin] / $pitch - 1}]} {$track <= [$box xMax] / $pitch + 1} {incr track} {
    if {[$box xMin] < $pitch * $track + 2 * $band && [$box xMax] > $pitch * $track - $band} { incr blocked }
  }
}
if {$blocked > 0} {
  puts "views_check: FAIL $blocked M7 obstructions within 0.032 um of a reserved track"
  exit 1
}
puts "views_check: reserved M7 tracks and their spacing clear of obstructions"

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $counts $layer]} {
    puts "views_check: FAIL no obstruction on $layer"
    exit 1
  }
  puts "views_check: obstruction on $layer, [dict get $counts $layer] shapes"
}
