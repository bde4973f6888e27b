# Metal-only change on the routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc

set block [ord::get_db_block]

# Keep every cell in place and the fill as it is
# The change moves pins between nets and nothing else. No placement step runs, so the fill stays in
# the rows and the router reaches the spares' pins through it as it did in release 1.3.
set cells_before [llength [$block getInsts]]

source $::env(FLOW_DIR)/route/pre_global_route.tcl
global_route -start_incremental

proc find_cell { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "metal: no cell $name"
  }
  return $inst
}

proc find_pin { block cell pin } {
  set iterm [[find_cell $block $cell] findITerm $pin]
  if { $iterm == "NULL" } {
    error "metal: $cell has no pin $pin"
  }
  return $iterm
}

# Apply the edits in their order
set edits [open $::env(METAL_EDITS)]
set reroute {}
set used 0
set moved 0
while { [gets $edits line] >= 0 } {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    use {
      lassign $fields - spare gate tie
      set inst [find_cell $block $spare]
      $inst setDoNotTouch 0
      incr used
      puts "metal: $spare takes gate $gate"
    }
    net {
      set name [lindex $fields 1]
      if { [$block findNet $name] != "NULL" } {
        error "metal: net $name already exists"
      }
      odb::dbNet_create $block $name
    }
    disconnect {
      lassign $fields - cell pin
      [find_pin $block $cell $pin] disconnect
      puts "metal: $cell/$pin left open"
    }
    connect {
      lassign $fields - cell pin name
      set net [$block findNet $name]
      if { $net == "NULL" } {
        error "metal: no net $name"
      }
      set iterm [find_pin $block $cell $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
      incr moved
    }
    keep_tied {
    }
    reroute {
      lappend reroute [lindex $fields 1]
    }
    default {
      error "metal: unknown edit $line"
    }
  }
}
close $edits
puts "metal: $used spares taken, $moved pins joined to nets"

# Take the wires of every net whose pins changed, so that no old wire touches a pin that left it
set cleared 0
foreach name $reroute {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "metal: no net $name to route again"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "metal: wires of $cleared nets taken up, [llength $reroute] nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt

# Hold the base layers: same cells in the same places
if { [llength [$block getInsts]] != $cells_before } {
  error "metal: the cell count changed"
}
check_placement
puts "metal: placement unchanged and legal"

orfs_write_db $::env(RESULTS_DIR)/7_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_1_eco_grt.sdc
write_verilog $::env(RESULTS_DIR)/7_1_eco_grt.v -remove_cells [find_physical_only_masters]
