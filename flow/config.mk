# Flow settings of cube_gather

# Design and libraries
export DESIGN_NAME = cube_gather
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_BUILD)/platform/asap7
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export POST_SYNTH_TCL = $(FLOW_DIR)/hooks/synth.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# Floorplan
include $(FLOW_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_BUILD)/floorplan/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/insert_scan.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Add the M7 blockages after the grid, which would otherwise leave out the straps between them.
export POST_PDN_TCL = $(FLOW_DIR)/hooks/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hooks/padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan/stitch_scan.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/hooks/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/detail_place_checks.tcl

# Clock tree, routing and final stages
include $(FLOW_DIR)/config_route.mk
