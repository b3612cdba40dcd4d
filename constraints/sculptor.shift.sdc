create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
# The tester holds test_mode high for the whole test. scan_en is left free, so that its switch between
# shift and capture is timed at the shift period into every scan flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

source constraints/sculptor.environment.sdc
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# every port gets 40% of the shift period outside, on the clock of its own domain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[31]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[31]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n presetn} && $port ni $apb_inputs} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $apb_outputs} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan_en enters both domains, so it takes its budget on each clock and is timed into each domain's
# registers, hold included, on that domain's own delay. Paired with the other domain's registers, the
# pin would fall under the crossing bound of one core period, although the tester drives it at the
# shift period, so those pairings are bounded by one shift period instead. The pins into pclk
# registers are the scan flops' SE, which exist from the floorplan on.
set_input_delay {*}$apb_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]
set shift_period [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

source constraints/sculptor.crossings.sdc
