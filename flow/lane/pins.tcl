source $::env(PROJECT_DIR)/flow/common/edge_pins.tcl

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set width [expr {double([$die xMax]) / $dbu}]
set middle [expr {$width / 2}]
set margin 1.0

# clock, reset, scan and status in a window at the middle of the north edge
set control [ports_matching {clk rst_n scan_en test_mode scan_in* scan_out* stat_*}]
set window 2.0
place_edge_pins $control north {M5} [expr {$middle - $window}] [expr {$middle + $window}]

# Beats, partial maxima and scales share the north edge on M3 and M5. Each bus is spread over the
# whole width so that column c of pmax_data and scale_data meet near the same place at the top.
set beats [ports_matching {in_*}]
set partials [ports_matching {pmax_*}]
set scales [ports_matching {scale_*}]
set north [interleave_ports $beats $partials $scales]
set split [expr {[llength $north] / 2}]
place_edge_pins [lrange $north 0 [expr {$split - 1}]] north {M3 M5} $margin [expr {$middle - $window - 0.2}]
place_edge_pins [lrange $north $split end] north {M3 M5} [expr {$middle + $window + 0.2}] [expr {$width - $margin}]

# plane rows and row scales leave on the south edge
set south [interleave_ports [ports_matching {pr_*}] [ports_matching {rs_*}]]
place_edge_pins $south south {M3 M5} $margin [expr {$width - $margin}]
