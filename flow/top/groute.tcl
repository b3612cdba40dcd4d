# Global route of the placed top, to confirm the edge buses and the strips before placement is tuned
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GROUTE_ODB)
read_sdc $::env(SCULPTOR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

global_route -allow_congestion -verbose -congestion_iterations $::env(GROUTE_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt
write_db $::env(RESULTS_DIR)/groute.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

source $::env(PROJECT_DIR)/flow/top/congestion_png.tcl
