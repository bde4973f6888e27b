# Detailed placement set-up

# Pad the listed cells
source $::env(PLATFORM_DIR)/padding.tcl

# Drop the band's partial blockage once global placement has spread the cells. The legalizer
# takes the rows under it for blocked and then fails its check on the taps there.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    puts "detail_place: band density limit of [$blockage getMaxDensity]% released"
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer every data input that port buffering left without one
# The port buffering of global placement skipped one input in some runs (cfg_rst_n, which drives
# only the reset synchronizer), and every port that switches must meet a buffer first. Timing
# repair after the tree removed such a buffer again, so it is kept from repair.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [lsearch {tex_clk cfg_clk} [$bterm getName]] >= 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match {BUF*} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer -net_name port_buffered]
    set_dont_touch $buffer
    incr port_buffers
    puts "detail_place: buffer added at input [$bterm getName]"
  }
}
puts "detail_place: $port_buffers inputs buffered"
