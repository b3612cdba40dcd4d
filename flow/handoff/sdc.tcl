set mode $::env(HANDOFF_MODE)
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)

foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty $library
}
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}
if {$::env(HANDOFF_LANE_VIEWS) ne ""} {
  read_liberty $::env(HANDOFF_LANE_VIEWS)/sculptor_lane_SS.lib
}
read_db $::env(HANDOFF_ODB)
read_spef $views/${design}_SS.spef

# The port delays take their reference pin from the extracted clock arrivals at SS, as in sign-off.
source $::env(PROJECT_DIR)/flow/handoff/drivers.tcl
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "handoff: $mode set_driving_cell left out $::drivers_left_out times"
write_sdc -digits 4 $views/${design}_$mode.sdc
