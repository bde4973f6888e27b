# Netlist read-back

set platform $::env(FLOW_PLATFORM)
set netlist $::env(VIEWS_DIR)/$::env(NETLIST)

# Read the kit's cells and SRAMs at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_{211120,220122,220123}.lib*]] {
  read_liberty $library
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the netlist
read_verilog $netlist
link_design cube_gather
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
puts "views_check: [file tail $netlist] linked, [llength [$block getInsts]] instances, $macros macros, [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"
if {$macros != $::env(SRAM_COUNT)} {
  puts "views_check: FAIL found $macros of $::env(SRAM_COUNT) SRAM macros"
  exit 1
}
