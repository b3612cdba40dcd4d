create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# Sign-off holds the scan controls low. The flow leaves them free, so that the scan_en net is buffered and
# shift paths get hold repair, but checks scan_en for setup at the 10 ns shift period (11 core cycles, hold
# at the launch edge). At the core period it was the flow's worst path into the 9,402 SE pins and setup
# repair worked on it, although no mode has such a path.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}

source constraints/sculptor_lane.environment.sdc
