# Padding of listed cells
source $::env(PLATFORM_DIR)/padding.tcl
