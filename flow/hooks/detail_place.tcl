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
