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
# test_mode is a constant in the constraints, so design repair sees it only with the case lifted
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
log_cmd estimate_parasitics -global_routing

# Setup repair over every violating endpoint ran for more than 30 minutes on 1,649 endpoints with little
# gain after the first few hundred (run 13), so it works on the worst share alone here.
set ::env(TNS_END_PERCENT) $::env(GLOBAL_ROUTE_TNS_END_PERCENT)
repair_timing_helper -setup
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# scan hold
# A register output that feeds both a critical setup path and the next register's SI pin takes no hold
# buffer without slowing the setup path, and hold repair then stays on that SI pin: in run 15 it
# stopped gaining at -40.2 ps on bank_write_address[42]/SI and ran 27 minutes with no end. Each SI pin
# short of the hold margin first gets delay cells of its own, up to SCAN_HOLD_PASSES in a row.
source $::env(PROJECT_DIR)/flow/common/scan_hold.tcl
for {set pass 0} {$pass < $::env(SCAN_HOLD_PASSES)} {incr pass} {
  set scan_pins [scan_hold_pins $::env(HOLD_SLACK_MARGIN)]
  puts "global_route: scan hold pass $pass, [llength $scan_pins] SI pins short of the margin"
  if {[llength $scan_pins] == 0} {
    break
  }
  # As after each repair, the incremental route starts after the edit: started ahead of it, it took the
  # router out of its congestion allowance, and the parasitics update then stopped on GRT-0232.
  insert_hold_cells $scan_pins $::env(SCAN_HOLD_CELL) scan_hold_$pass
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_hold.rpt
  log_cmd estimate_parasitics -global_routing
}

# Hold repair stays on an endpoint that it cannot mend without a setup miss, and does not end: in
# run 16 it held at -11.1 ps on u_scale_merge.g_capture[2].rs_lane_q[13]/D for 280 iterations with the
# total at -25.0 ps. It may trade setup for hold here, and what that costs goes to the ECO round.
repair_timing_helper -hold -allow_setup_violations
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
