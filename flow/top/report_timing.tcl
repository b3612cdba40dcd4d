# Functional-mode setup timing of a placed top at the slow corner, with placement parasitics and ideal clocks.
# Run with SIGNOFF_MODE=func so that the constraints hold scan_en and test_mode low, as sign-off does.
# Only the slow libraries are read, one corner a session as in sign-off.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_sdc $::env(SCULPTOR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst endpoints by group, then the worst paths in full
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name from_lanes -from [get_cells u_lane*]
group_path -name to_lanes -to [get_cells u_lane*]
group_path -name to_banks -to [get_cells -hierarchical *u_regfile]
group_path -name from_banks -from [get_cells -hierarchical *u_regfile]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew input_pins}
