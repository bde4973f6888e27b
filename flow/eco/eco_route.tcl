# ECO detailed routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_grt.odb 7_1_eco_grt.sdc
set_propagated_clock [all_clocks]

# Route with the release's router settings
# Wires of untouched nets are kept, and the router takes them up again only where a new wire needs room.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt $route_args]
log_cmd detailed_route {*}$route_args

# Repair antennas on the new wires as the release did
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the layout has unrouted nets"
}
puts "eco: detailed route done after $antenna_rounds antenna repair rounds"

orfs_write_db $::env(RESULTS_DIR)/7_2_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_2_eco_route.sdc
