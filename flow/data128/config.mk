# Flow settings of the derivative with 256x128 data SRAMs

# Start from the settings of the 1.067 GHz design
include $(FLOW_DIR)/config.mk

# Floorplan
# The derivative takes release 1.0's place in the cluster, so every pin is placed where release 1.0
# has it, as in the 1.2 GHz grade. The first global placement still runs with the pin groups alone.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/grade/pins.tcl

# Clock tree
export CTS_REPAIR_MARGINS_TCL = $(FLOW_DIR)/data128/repair_margins.tcl
