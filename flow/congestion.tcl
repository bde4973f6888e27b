# Congestion at placement

# Read the placed database
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl

# Route globally and keep the congestion map
global_route -verbose -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
puts "congestion: map in $::env(CONGESTION_REPORT)"
