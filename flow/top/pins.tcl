source $::env(PROJECT_DIR)/flow/common/edge_pins.tcl

set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
set middle [expr {$width / 2}]
set margin 2.0

# clock at the middle of the north edge, ingress on both sides of it
set window 1.0
place_edge_pins [ports_matching clk] north {M5} [expr {$middle - $window}] [expr {$middle + $window}]
set ingress [ports_matching {ing_*}]
set split [expr {[llength $ingress] / 2}]
place_edge_pins [lrange $ingress 0 [expr {$split - 1}]] north {M5} [expr {$width * 0.1}] [expr {$middle - $window - 0.5}]
place_edge_pins [lrange $ingress $split end] north {M5} [expr {$middle + $window + 0.5}] [expr {$width * 0.9}]

# array feed along the south edge, sideband at its east end
set feed_end [expr {$width * 0.78}]
place_edge_pins [ports_matching {feed_*}] south {M5} [expr {$width * 0.1}] $feed_end
place_edge_pins [ports_matching {sb_*}] south {M5} [expr {$feed_end + 2}] [expr {$width - $margin}]

# apb, resets and test on the west edge
place_edge_pins [ports_matching {apb_* pclk presetn rst_n scan_* test_mode}] west {M4 M6} $margin [expr {$height - $margin}]
