set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# banks
# The bank clock pins come off the clock net and are hung beside the nearest register leaf after the tree
# is built, so that the tree builder does not clock them on a macro tree of their own.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS) || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] bank clock pins taken off the tree"

# clock gates
source $::env(PROJECT_DIR)/flow/common/clone_clock_gates.tcl
clone_clock_gates $::env(CLOCK_GATE_CLUSTER_SIZE) $::env(CLOCK_GATE_CLUSTER_SPAN) $::env(CLOCK_GATE_MASTER)

# The tree builder takes net names as written, so every gated clock net gets a plain name.
set gated_nets {}
set gate_index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {![string match clk_gate_* [$net getName]]} {
    $net rename "clk_gate_g$gate_index"
    incr gate_index
  }
  lappend gated_nets [$net getName]
}

# trunk
source $::env(PROJECT_DIR)/flow/top/clock_trunk.tcl

# Only the trunk's leaves for the top's registers and pclk get a tree. The trunk and the lanes' branches
# are left as built, and every gate drives its small cluster without a tree of its own, so that gated
# registers come one gate delay after the free ones.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $::trunk_tree_nets [list pclk]]]}"
puts "pre_cts: tree for [llength $::trunk_tree_nets] trunk leaves and pclk, [llength $gated_nets] gated nets left to their gates"

detailed_placement
