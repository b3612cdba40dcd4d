# Setup repair on the routes that the detailed router follows. Each hold pass routes the design again in
# full, and the new routes undo the setup repair made before them: in run 24 setup went from -30.9 ps
# after repair to -147.7 ps after the passes, and the repaired database, routed again from no routes,
# read -135.7 ps, so the hold cells account for about 12 ps of it. Setup is therefore repaired once more
# here, on the last full route, with incremental routes only, and the guides written are those that
# were timed.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set ::env(TNS_END_PERCENT) $::env(GLOBAL_ROUTE_TNS_END_PERCENT)

log_cmd global_route -start_incremental
repair_timing_helper -setup
log_cmd detailed_placement
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_late_setup.rpt
log_cmd estimate_parasitics -global_routing
puts "late_setup: after setup repair on the last route"
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
