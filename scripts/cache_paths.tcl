# Worst setup paths from the banks' registered words at SS

set platform $::env(FLOW_PLATFORM)

# Read the slow corner's views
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

# Read the layout
# A placed layout has ideal clocks and wires estimated from placement, a routed one given with its
# SPEF the built tree and the extracted wires.
read_def $::env(STAGE_DEF)
set routed [expr {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""}]
if { $routed } {
  read_spef $::env(STAGE_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if { $routed } {
  set_propagated_clock [all_clocks]
  puts "cache_paths: [file tail $::env(STAGE_DEF)], [file tail $::env(MODE_SDC)], propagated clocks, extracted wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "cache_paths: [file tail $::env(STAGE_DEF)], [file tail $::env(MODE_SDC)], ideal clocks, placement estimate"
}

# Report the worst path from each bank's tag and data words
for {set bank 0} {$bank < 4} {incr bank} {
  foreach kind {tag_word data_word} {
    set starts [get_cells -quiet "u_cache.g_bank?$bank?.u_bank.${kind}*"]
    if {[llength $starts] == 0} {
      puts "cache_paths: FAIL no registers of bank $bank $kind"
      exit 1
    }
    set path [lindex [find_timing_paths -from $starts -path_delay max -group_path_count 1] 0]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "cache_paths: bank %d %-9s %4d registers, worst %6.1f ps to %s" $bank $kind [llength $starts] \
      [get_property $path slack] $end]
  }
}

# Report the full worst path from all tag words and from all data words
foreach kind {tag_word data_word} {
  report_checks -from [get_cells "u_cache.g_bank*.u_bank.${kind}*"] -path_delay max -format full -fields {fanout} -digits 1
}
