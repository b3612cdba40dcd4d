# drivers and loads
# Liberty views are written without the driver, because write_timing_model would count it into every arc.
if {![info exists ::env(SCULPTOR_MODEL_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The lane SRAM has a typical view only, so its own delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# boundary budgets
# The top gets 55% of the period ahead of a lane input and 60% after a lane output.
source /opt/signoff/sdc.tcl
set lane_period [get_property [get_clocks clk] period]
set lane_clock [at_mean_arrival clk]
set lane_inputs [all_inputs -no_clocks]
set lane_outputs [all_outputs]

set_input_delay {*}$lane_clock -max [expr {0.55 * $lane_period}] $lane_inputs
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set_output_delay {*}$lane_clock -max [expr {0.60 * $lane_period}] $lane_outputs
set_output_delay {*}$lane_clock -min 0 $lane_outputs
