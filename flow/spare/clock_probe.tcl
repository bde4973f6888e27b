# Spare flop clock probe
# Join each spare flop's clock pin to its nearest leaf nets in turn and measure, at SS with placement
# estimates, how the leaf's own registers and the new one are clocked. The layout is left as read.
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_{211120,220122,220123}.lib*]]
if { [llength $libraries] != 15 } {
  puts "clock_probe: FAIL found [llength $libraries] of 15 libraries at SS"
  exit 1
}
foreach library [concat $libraries [lmap macro $::env(SRAM_MACROS) {string cat $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Time the functional mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# Read the clock arrival of a register clock pin
proc arrival { iterm } {
  set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if { $value eq "-INF" || $value eq "INF" } { return "" }
  return $value
}

# Read the arrivals at a leaf net's register clock pins
proc leaf_arrivals { net } {
  set values {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] ne "CLK" || ![$iterm isInputSignal] } { continue }
    if { [string match spare_* [[$iterm getInst] getName]] } { continue }
    set value [arrival $iterm]
    if { $value ne "" } { dict set values [$iterm getId] $value }
  }
  return $values
}

# Join each spare flop to a leaf net and back again
set out [open $::env(PROBE_TABLE) w]
puts $out "spare\tleaf_kind\tleaf\tregisters\tdistance_um\tleaf_change_ps\tnew_minus_leaf_mean_ps\tnew_minus_leaf_latest_ps"
set list [open $::env(SPARE_LIST)]
set header [split [gets $list] \t]
set probed 0
while { [gets $list line] >= 0 } {
  set row [dict create {*}[concat {*}[lmap key $header value [split $line \t] { list $key $value }]]]
  if { ![string match SDF* [dict get $row cell]] } { continue }
  set inst [$block findInst [dict get $row name]]
  set clock_pin [$inst findITerm CLK]
  set tie [$clock_pin getNet]
  foreach {kind column} {free tex_clk_leaf gated tex_clk_gated_leaf} {
    set net [$block findNet [dict get $row $column]]
    if { $net == "NULL" } { error "clock_probe: no net [dict get $row $column]" }
    set distance [dict get $row [string map {_leaf _um} $column]]
    set before [leaf_arrivals $net]
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set after [leaf_arrivals $net]
    set new [arrival $clock_pin]
    set change 0.0
    dict for {id value} $before {
      set change [expr {max($change, abs([dict get $after $id] - $value))}]
    }
    set values [dict values $after]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    puts $out [format "%s\t%s\t%s\t%d\t%s\t%.3f\t%.3f\t%.3f" [$inst getName] $kind [$net getName] [llength $values] \
      $distance $change [expr {$new - $mean}] [expr {$new - $latest}]]
    $clock_pin disconnect
    $clock_pin connect $tie
    $inst setDoNotTouch 1
    estimate_parasitics -placement
  }
  incr probed
}
close $list
close $out
puts "clock_probe: $probed spare flops joined to their nearest free and gated tex_clk leaves, table in $::env(PROBE_TABLE)"
