# Route of the ECO, in a session of its own

# The ECO hands over its database with the wires of every changed net taken
# off. A router error ends this session, and the ECO reads the log, takes
# more wires off and starts it again, so the route runs apart from the
# session that holds the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_IN) 5_route.sdc

# Route the nets without wires, with the route stage's settings
# The route stage's own cap on the iterations is not kept in this stage.
# Each iteration's markers are written, since the first pass over the kept
# wires has found hundreds on this block.
set route_args [list -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -drc_report_iter_step 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
log_cmd detailed_route {*}$route_args

# Repair antennas on the new wires
if { [repair_antennas] } {
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill the rows again if the ECO took the fillers out, and connect the
# supplies
if { $::env(ECO_ROUTE_FILL) } {
  filler_placement $::env(PFE_FILL_CELLS)
}
global_connect
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
