# Clock tree repair

set block [ord::get_db_block]

# Find the leaf nets below a clock net, through buffers only and never behind a clock gate
proc leaf_nets { root } {
  set leaves {}
  set queue [list $root]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if { [string match BUF* $name] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } { lappend queue [$output getNet] }
        }
      } elseif { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* $name] } {
        incr registers
      }
    }
    if { $registers > 0 } { lappend leaves $net }
  }
  return $leaves
}

# Give each SRAM clock pin a buffer of its own at the last level of the register tree, fed from the
# net above the nearest leaf buffer, so that the macro is clocked with the registers beside it.
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  foreach net [leaf_nets $root] {
    foreach term [$net getITerms] {
      if { ![$term isOutputSignal] } { continue }
      lassign [[$term getInst] getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "" || $distance < $best_distance } {
        set best [$term getInst]
        set best_distance $distance
      }
    }
  }
  if { $best == "" } { utl::error FLW 951 "no leaf net of $net_name found for $inst_name" }
  set leaf_buffer $best
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Place it in the channel beside the pin, clear of the macro's halo
  set macro [[$block findInst $inst_name] getBBox]
  set clearance [ord::microns_to_dbu 1.5]
  if { $pin_x - [$macro xMin] < [$macro xMax] - $pin_x } {
    set x [expr { [$macro xMin] - $clearance - [[$leaf_buffer getMaster] getWidth] }]
  } else {
    set x [expr { [$macro xMax] + $clearance }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $inst_name/clk on [$buffer getName], fed from [$parent getName] beside [$leaf_buffer getName]"
  incr count
}

# Join the new buffers to the supplies and legalize them
global_connect
detailed_placement

# Stitch the scan chains again along the built tree, before repair sees the shift paths. Neighbours
# under different clock gates part near the root, and the derate on that long uncommon stretch of
# the tree cost about 11 ps of hold at FF on each such hop.
source [file join [file dirname [info script]] .. scan stitch_scan.tcl]

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free, so that hold repair sees the scan shift paths from QN to SI
unset_case_analysis [get_ports scan_en]

# Hold margins by path class
# Repair holds every path to HOLD_SLACK_MARGIN over the SDC's 10 ps hold uncertainty. That margin
# covers what this session of two corners, on placement parasitics, misjudges on paths between
# registers. Port and SRAM paths carry long nets that it misjudges more, so each class is asked
# for its own measured error as extra hold: 14 ps in all at the data inputs, 38 ps at the scan
# inputs and 58 ps at the SRAM inputs. The run record of the scan shift hold derives them.
set tex_inputs [get_ports {req_valid req_data[*] res_ready fill_addr_ready fill_data_valid fill_data[*]}]
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set tex_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set input_extra [expr {14 - $::env(HOLD_SLACK_MARGIN)}]
set scan_input_extra [expr {38 - $::env(HOLD_SLACK_MARGIN)}]
set sram_extra [expr {58 - $::env(HOLD_SLACK_MARGIN)}]
set_input_delay {*}[at_mean_arrival tex_clk] -min -$input_extra $tex_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min -$input_extra $cfg_inputs
set_input_delay {*}[at_mean_arrival tex_clk] -min -$scan_input_extra $tex_scan_inputs
set_input_delay {*}[at_mean_arrival cfg_clk] -min -$scan_input_extra [get_ports {scan_in[8]}]
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {10 + $sram_extra}] $sram_clock_pins
puts "post_cts: extra hold of $input_extra ps at the data inputs, $scan_input_extra ps at the scan inputs, $sram_extra ps at [llength $sram_clock_pins] SRAM clock pins"

# Apply a configuration's own repair margins, which the flow's settings name
if { [info exists ::env(CTS_REPAIR_MARGINS_TCL)] } {
  source $::env(CTS_REPAIR_MARGINS_TCL)
}

# Report the tree
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "post_cts: clock tree at the $corner corner"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
puts "post_cts: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Let hold repair use the delay cells, which the don't-use list bars with the other small cells. One
# delay cell stands for several BUFx2 at an SRAM input, where the channel between the macros is crowded.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the slack at each corner
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "post_cts: worst $delay path at the $corner corner"
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 3 -digits 1
  }
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
