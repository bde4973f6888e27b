# Flow settings from the clock tree on

# Corners
# Both corners carry the SRAM views, which are typical only. CORNERS itself is given by flow.mk on the
# clock tree and routing calls alone, so that placement stays at the slow corner as before.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CONSTRAINTS_SDC = $(FLOW_SDC)

# Clock tree
# BUFx12 in SLVT on M5 keeps the insertion delay well under the 350 ps cap. The skew bound leaves the
# port registers within 30 ps of the mean arrival.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_SL -no_inverters -max_skew 30 -max_sink_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts/post_cts.tcl

# Timing repair after the tree and at global route
# The post-tree estimate missed the extracted hold at FF by up to 8.9 ps on register paths that
# repair had left near the margin. Port and SRAM paths get more in the post-tree hook.
export HOLD_SLACK_MARGIN = 9

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
# The static drop is judged at sign-off from the cluster's feed points, not from the block pins.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
