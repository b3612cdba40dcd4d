# repair on the legal placement
# Setup repair ahead of legalization starts by taking out buffers, some of them the repeaters that
# design repair had put on long wires, and legalization then moves cells again. On run 18 the placement
# read -90.8 ps before legalization and -173.2 ps after it, worst on the sideband data register's D wire
# at 844 ps of slew. Design repair and setup repair without buffer removal are run once more on the
# legal placement, and the cells they add are legalized.
# The channel mouths have no rows (flow/top/channel_rows.tcl), and a repeater that repair puts there
# on a north-south net is moved up to 40 um by legalization: in run 30 the placement read +1.3 ps after
# this repair and -67.8 ps after its legalization, worst from the scale merge's column_slot[0] to the
# scale queue behind two such repeaters. The repair and its legalization therefore run
# PLACE_REPAIR_ROUNDS times.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SKIP_BUFFER_REMOVAL) 1
for {set round 0} {$round < $::env(PLACE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  repair_design_helper
  repair_timing_helper -setup
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_connect
  estimate_parasitics -placement
  puts "post_detail_place: round $round legalized"
  report_worst_slack -max
  report_tns
}
