# Global route of the placed top, to confirm the edge buses and the strips before placement is tuned
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GROUTE_ODB)
read_sdc $::env(SCULPTOR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt
write_db $::env(RESULTS_DIR)/groute.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# congestion picture
# The heat map needs the router's data in this session, so the picture is taken here.
set picture $::env(WORK_HOME)/congestion.png
gui::show "
  gui::fit
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Instances/StdCells/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  save_image -width 900 $picture
" false
