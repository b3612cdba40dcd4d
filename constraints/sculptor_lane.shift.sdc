create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift mode
# The tester holds test_mode high for the whole test. scan_en is left free, so that its switch between
# shift and capture is timed at the shift period into every scan flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

source constraints/sculptor_lane.environment.sdc
