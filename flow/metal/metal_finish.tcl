# Final views of the metal-only change
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_eco_route.odb 7_2_eco_route.sdc
set_propagated_clock [all_clocks]

# Keep the fill of release 1.3
# The fill was never taken out, so only the supply pins are joined again.
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc

# Write the final layout as the release's final stage does
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
puts "metal: final layout written"
