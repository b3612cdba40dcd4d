# Global route of the top, in place of the flow's own step. The router leaves a few hundred gcells one
# track over after its rounds, and the flow's later incremental route, which is run without
# -allow_congestion, then stops on them. The detailed router clears them instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args

log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global-route parasitics
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
log_cmd estimate_parasitics -global_routing

# Setup repair over every violating endpoint ran for more than 30 minutes on 1,649 endpoints with little
# gain after the first few hundred (run 13), so it works on the worst share alone here.
set ::env(TNS_END_PERCENT) $::env(GLOBAL_ROUTE_TNS_END_PERCENT)
# Hold is repaired after the tree with its margin, and not here: in run 15 hold repair at this step
# stopped gaining at -40.2 ps on a scan input of the bank writer and went on for 1,760 iterations
# (27 minutes) while the total crept from -232 to -194 ps, and an iteration limit did not stop it. The
# hold misses that routing leaves go to the ECO round on the routed database.
repair_timing_helper -setup
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
