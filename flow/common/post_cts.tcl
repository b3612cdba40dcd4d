# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SCULPTOR_SDC)
repair_timing_helper
detailed_placement
