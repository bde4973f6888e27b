# Clock tree set-up

# Pad the listed cells
source $::env(PLATFORM_DIR)/padding.tcl

# Take the SRAM clock pins off their nets. The tree builder would otherwise give the macros a
# branch of their own, clocked apart from the registers. post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 950 "SRAM [$inst getName] has no clocked clk pin"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"
