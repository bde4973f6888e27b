# After the grid

# Block the reserved M7 tracks
source $::env(PLATFORM_DIR)/openRoad/reserve_m7.tcl

# Check that the macros and taps reach both supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "pdn: VDD and VSS reach every macro and tap"
