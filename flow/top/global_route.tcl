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
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb

# hold
# Hold repair stays on an endpoint that it cannot mend, and does not end. In run 15 it stopped gaining at
# -40.2 ps on bank_write_address[42]/SI and ran 27 minutes; in run 16, after SI pins had delay cells of
# their own, it held at -11.1 ps on u_scale_merge.g_capture[2].rs_lane_q[13]/D for 360 iterations, with
# setup violations allowed too. This step therefore puts delay cells in front of the pins themselves,
# one a pass: SCAN_HOLD_CELL on SI pins, and DATA_HOLD_CELL on other pins with at least
# DATA_HOLD_SETUP_FLOOR ps of setup slack. Pins with less are left to the ECO round. The cells are
# inserted on placement estimates, since an incremental global route for each of them took 1.3 s, and
# the pass then routes again in full: an incremental route over those new nets crashed in the
# placer's callback (signal 11 in grt::GlobalRouter::addDirtyNet).
source $::env(PROJECT_DIR)/flow/common/scan_hold.tcl
for {set pass 0} {$pass < $::env(HOLD_CELL_PASSES)} {incr pass} {
  lassign [hold_pins $::env(HOLD_SLACK_MARGIN) $::env(DATA_HOLD_SETUP_FLOOR)] scan_pins data_pins
  puts "global_route: hold pass $pass, [llength $scan_pins] SI pins and [llength $data_pins] other pins short of the margin"
  if {[llength $scan_pins] + [llength $data_pins] == 0} {
    break
  }
  estimate_parasitics -placement
  insert_hold_cells $scan_pins $::env(SCAN_HOLD_CELL) scan_hold_$pass
  insert_hold_cells $data_pins $::env(DATA_HOLD_CELL) data_hold_$pass
  log_cmd detailed_placement
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  log_cmd estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_hold.odb

source $::env(PROJECT_DIR)/flow/top/late_setup.tcl
