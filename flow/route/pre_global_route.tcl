# Global route set-up

# Pad the listed cells for the legalization after each repair
source $::env(PLATFORM_DIR)/padding.tcl

# Leave M6 a fifth of its tracks in reserve, not a quarter. At the pin edges of the data SRAMs beside
# the channels the M6 straps take most of a gcell edge, and the wires that cross the macros there to
# the SRAM pins overflowed it by one track. M6 is under a third used elsewhere.
set_global_routing_layer_adjustment M6 0.20

# List the clock nets above the leaves: every net of a clock network that reaches no register or
# SRAM clock pin. The nets into clock gates count, because the gate is not the last level.
set block [ord::get_db_block]
set ::clock_trunk_nets {}
set seen {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [$block findNet [get_full_name $source]]
  }
}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } { continue }
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match BUF* $master] } {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif { [string match ICG* $master] && $pin == "CLK" } {
      lappend queue [[$inst findITerm GCLK] getNet]
    } elseif { $pin == "CLK" || $pin == "clk" } {
      incr sinks
    }
  }
  if { $sinks == 0 } { lappend ::clock_trunk_nets [$net getName] }
}
puts "pre_global_route: [llength $::clock_trunk_nets] clock nets above the leaves"

# Hold them to the trunk layers by the router's own command, which stands outside the flow
if { [info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) != "" } {
  source $::env(CLOCK_TRUNK_TCL)
} else {
  puts "pre_global_route: no CLOCK_TRUNK_TCL, so the trunk layers come from set_routing_layers -clock alone"
}
