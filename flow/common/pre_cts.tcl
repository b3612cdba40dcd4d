# The tree is routed on M4 and M5, so its wires are estimated with M5's resistance, not the platform's figure.
set_wire_rc -clock -layer M5

# SRAM clock pins would go on the tree builder's macro tree, which clocks them well ahead of the registers.
# They are taken off the clock net here and hung on the nearest leaf of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# scan input port buffers
# The chains are stitched after the flow has buffered the ports, so a scan input can reach its first
# flop directly. Each such input gets a buffer of its own beside its pin.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set index 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set sinks [lmap iterm [$net getITerms] {
    expr {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {[llength $sinks] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer_master scan_in_buffer_$index]
  set buffer_net [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "pre_cts: $index scan inputs buffered"

# scan enable tree and clock leaves
source $::env(PROJECT_DIR)/flow/lane/clusters.tcl
source $::env(PROJECT_DIR)/flow/lane/scan_enable.tcl
source $::env(PROJECT_DIR)/flow/lane/clock_leaves.tcl
