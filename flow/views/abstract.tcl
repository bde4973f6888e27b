# Block abstract

set platform $::env(FLOW_PLATFORM)

# Read the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round(0.256 * $units)}]
set left [expr {round(0.064 * $units)}]
set column [expr {round(0.160 * $units)}]

# Cover M1 to M6 whole
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $width $height
}

# Find the M7 columns that carry the supply pins
set strap_columns {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire yMax] - [$wire yMin] > $height / 2} {
        dict set strap_columns [expr {[$wire xMin] / $pitch}] $name
      }
    }
  }
}
puts "views: [dict size $strap_columns] M7 supply straps"

# Cover the other free M7 columns
# Every fourth M7 track (x = 0.016 um plus multiples of 0.256 um) belongs to the cluster. Each
# column of three free tracks between two reserved ones is covered from 0.064 to 0.224 um, which
# leaves the reserved track and its 0.032 um spacing open on both sides. The columns that hold a
# supply strap keep the pin alone, with the shapes that the tool draws from the wiring.
set columns 0
for {set x $left} {$x + $column <= $width} {incr x $pitch} {
  if {[dict exists $strap_columns [expr {$x / $pitch}]]} continue
  odb::dbObstruction_create $block [$tech findLayer M7] $x 0 [expr {$x + $column}] $height
  incr columns
}
puts "views: $columns M7 columns covered"

# Write the abstract
# The default bloat merges the M7 columns across the reserved tracks, so the shapes are written
# as drawn.
write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)
puts "views: abstract [file tail $::env(VIEW_LEF)] written, [file size $::env(VIEW_LEF)] bytes"
