# repair on the legal placement
# Setup repair ahead of legalization starts by taking out buffers, some of them the repeaters that
# design repair had put on long wires, and legalization then moves cells again. On run 18 the placement
# read -90.8 ps before legalization and -173.2 ps after it, worst on the sideband data register's D wire
# at 844 ps of slew. Design repair and setup repair without buffer removal are run once more on the
# legal placement, and the cells they add are legalized.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
