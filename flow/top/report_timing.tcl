# Functional-mode timing of a placed top at the slow corner, with placement parasitics and ideal clocks.
# Run with SIGNOFF_MODE=func so that the constraints hold scan_en and test_mode low, as sign-off does.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(SCULPTOR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -corner slow
report_tns -corner slow
report_worst_slack -min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst endpoints by group, then the worst paths in full
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name from_lanes -from [get_cells u_lane*]
group_path -name to_lanes -to [get_cells u_lane*]
group_path -name to_banks -to [get_cells -hierarchical *u_regfile]
group_path -name from_banks -from [get_cells -hierarchical *u_regfile]
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout cap slew input_pins}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
