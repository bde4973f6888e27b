# Spare cells in the routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Take the fillers out, to be laid again after routing
remove_fillers

# Route the tie nets incrementally, so that the router knows every net that they touch
source $::env(FLOW_DIR)/route/pre_global_route.tcl
global_route -start_incremental

# Place the spare cells of the plan on their free sites
# The plan keeps a free site beside every padded spare and every padded cell of the start layout.
set orients {N R0 FS MX FN MY S R180}
set table [open $::env(SPARE_PLACEMENT)]
gets $table
set count 0
while { [gets $table line] >= 0 } {
  if { $line eq "" } { continue }
  lassign [split $line \t] name master x y orient group kind tie
  set lib_master [$db findMaster $master]
  if { $lib_master == "NULL" } { error "spare: no master $master" }
  if { [$block findInst $name] != "NULL" } { error "spare: $name is already in the layout" }
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend groups $tie $inst
  incr count
}
close $table
puts "spare: $count spare cells placed in [dict size $groups] groups"

# Tie every input of a group to its tie cell, and leave the outputs open
set tied 0
dict for {tie members} $groups {
  set tie_inst [$block findInst $tie]
  if { $tie_inst == "NULL" } { error "spare: no tie cell $tie" }
  set net [odb::dbNet_create $block "${tie}_low"]
  [$tie_inst findITerm L] connect $net
  foreach inst $members {
    if { $inst == $tie_inst } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
        incr tied
      }
    }
  }
}
puts "spare: $tied inputs tied low"

# Keep the spares out of later repairs until a change takes them
dict for {tie members} $groups {
  foreach inst $members {
    $inst setDoNotTouch 1
  }
}

# Connect the supply pins of the new cells
global_connect

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare.rpt

# Check the new cells' places before routing
check_placement
puts "spare: placement legal"

orfs_write_db $::env(RESULTS_DIR)/7_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_eco_grt.sdc
