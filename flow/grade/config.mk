# Flow settings of the 1.2 GHz grade

# Start from the settings of the 1.067 GHz design
include $(FLOW_DIR)/config.mk

# Floorplan
# The grade takes the same place in the cluster, so every pin is placed where release 1.0 has it,
# just before the pin placement step, which then has no pin left to place. The first global placement
# still runs with the pin groups alone, as scan stitching needs its flop places.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/grade/pins.tcl
