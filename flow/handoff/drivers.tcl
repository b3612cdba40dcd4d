# set_driving_cell is counted and dropped
# OpenSTA reads an SDC inside its own namespace, where its command is found first, so both names are replaced.
set ::drivers_left_out 0
if {[info commands ::handoff_set_driving_cell] eq ""} {
  rename ::sta::set_driving_cell ::handoff_set_driving_cell
}
proc ::sta::set_driving_cell {args} {
  incr ::drivers_left_out
}
proc ::set_driving_cell {args} {
  incr ::drivers_left_out
}
