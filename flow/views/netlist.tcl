# Final netlist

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

# Write the logical netlist, without fillers, taps and decaps
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(VIEW_NETLIST)
puts "views: netlist [file tail $::env(VIEW_NETLIST)] written without [llength $physical_cells] physical masters"

# Write the physical netlist, with every cell and the supply pins
write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
puts "views: netlist [file tail $::env(VIEW_PHYSICAL_NETLIST)] written with physical cells and supplies"
