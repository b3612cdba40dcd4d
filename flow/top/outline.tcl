# Prints the top's die and core area for make, from the lane abstract and the strip sizes.
# The four lanes set the height. The width is 1.5 times that, and never less than the lane row
# with its channels and a band at each end.
lassign $argv lef north_strip south_strip channel end_band margin
set site_width 0.054
set row_height 0.27

set file [open $lef]
set text [read $file]
close $file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> lane_width lane_height]} {
  error "no SIZE in $lef"
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set channel [snap_up $channel $site_width]
set height [snap_up [expr {$south_strip + $lane_height + $north_strip}] $row_height]
set row_width [expr {4 * $lane_width + 3 * $channel + 2 * $end_band}]
set width [snap_up [expr {max(1.5 * $height, $row_width)}] $site_width]

puts [format "%.3f %.3f %.3f %.3f %.3f" $width $height [expr {$width - $margin}] [expr {$height - $margin}] $channel]
