# Timing model at one corner

set platform $::env(FLOW_PLATFORM)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]

# Read the views of this corner alone
# A session with several corners gives the fast model the slow clock-to-output delays, so each
# corner is written in a session of its own.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]]
if {[llength $libraries] != 15} {
  puts "views: FAIL found [llength $libraries] of 15 libraries at $process"
  exit 1
}
foreach library [concat $libraries [lmap macro $::env(SRAM_MACROS) {string cat $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $library
}

# Read the layout, its parasitics and the functional constraints
# The constraints have no set_driving_cell, because the model would count the clock port's
# driving cell into every arc.
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the model
write_timing_model -library_name cube_gather_[string tolower $process] -cell_name cube_gather $::env(VIEW_LIB)
puts "views: timing model [file tail $::env(VIEW_LIB)] written at $corner ($process), [file size $::env(VIEW_LIB)] bytes"
