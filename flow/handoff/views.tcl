set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set views $::env(HANDOFF_VIEWS)

# libraries of the corner
set libraries [dict get {
  SS WC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}
if {$::env(HANDOFF_LANE_VIEWS) ne ""} {
  read_liberty $::env(HANDOFF_LANE_VIEWS)/sculptor_lane_$corner.lib
}

read_db $::env(HANDOFF_ODB)

# extraction
# The kit gives one OpenRCX rule set with a single model. Each corner names its own rule file, and
# all three name that one unless another is given.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES_$corner)
set spef $views/${design}_$corner.spef
write_spef $spef
read_spef $spef

# constraints without drivers
# write_timing_model counts the clock port's driving cell into every arc, so set_driving_cell is left out
# while the SDC is read. OpenSTA sources an SDC inside its own namespace.
source $::env(PROJECT_DIR)/flow/handoff/drivers.tcl
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "handoff: $corner set_driving_cell left out $::drivers_left_out times"
if {$::env(HANDOFF_MODEL) eq "lane" && $::drivers_left_out > 0} {
  error "the lane's SDC sets a driving cell with SCULPTOR_MODEL_VIEWS=1, which flow/lane/views.tcl would count into its model"
}

# clock latency from the pin to the registers and macros
# Each clock's range of each edge and the mean register arrival, which the port budgets count from, go
# into a file of the corner for the integration notes.
set latency [open $views/${design}_clocks_$corner.txt w]
puts $latency "# corner clock edge earliest latest mean (ps), from report_clock_latency and the mean register arrival"
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $name
  set report [sta::redirect_string_end]
  puts $report
  set mean [mean_clock_arrival $name]
  set edge {}
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> earliest latest]} {
      puts $latency [format "%s %s %s %s %s %.2f" $corner $name $edge $earliest $latest $mean]
      set found($name,$edge) 1
      set edge {}
    }
  }
  if {![info exists found($name,rise)] || ![info exists found($name,fall)]} {
    error "report_clock_latency gave no rise and fall latency of $name"
  }
  puts [format "handoff: %s clock %s mean register arrival %.1f ps" $corner $name $mean]
}
close $latency
report_worst_slack -max
report_worst_slack -min

# timing model and abstract
# The lane's come from flow/lane/views.tcl in a session of their own.
if {$::env(HANDOFF_MODEL) eq "own"} {
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  if {$corner eq "SS"} {
    source $::env(PROJECT_DIR)/flow/handoff/abstract.tcl
  }
}

# netlist without fill, taps and decaps
if {$corner eq "SS"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
