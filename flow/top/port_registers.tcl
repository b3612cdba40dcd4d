# port registers beside their pins
# The placer pulls a port's register toward the logic behind it and leaves the port's wire to the output
# budget. In run 15 the sideband data registers stood up to 373 um from their pins on the south edge,
# and their port buffers' output slew read 480 ps after routing against 281 ps estimated at global
# route. Every port buffer, and a register that drives or takes a port alone, is moved beside its pin
# here, so that the long wire falls inside the register's own cycle. Legalization then spreads them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set inset [expr {round($::env(PORT_REGISTER_INSET) * $dbu)}]

proc port_excluded {name} {
  foreach pattern $::env(PORT_REGISTER_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst io_type} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $io_type && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# SI pins are left out: until the chains are stitched, each is looped to its own flop's QN.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The cells from an output port back to its register, or from an input port forward to its registers,
# through repeaters. Every net on the way must have one load only, or only register inputs at its end.
proc output_chain {net} {
  set cells {}
  while {[net_loads $net] == 1} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    if {[is_register $driver]} {
      lappend cells $driver
      break
    }
    if {![is_repeater $driver]} {
      break
    }
    lappend cells $driver
    set net [[lindex [signal_iterms $driver INPUT] 0] getNet]
  }
  return $cells
}

proc input_chain {net} {
  set cells {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set iterm
    }]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
      set repeater [[lindex $loads 0] getInst]
      lappend cells $repeater
      set net [[lindex [signal_iterms $repeater OUTPUT] 0] getNet]
      continue
    }
    if {[llength $loads] == 0 || [llength $loads] > $::env(PORT_REGISTER_MAX_LOADS)} {
      return $cells
    }
    foreach load $loads {
      if {![is_register [$load getInst]] || [[$load getMTerm] getName] ne "D"} {
        return $cells
      }
    }
    return [concat $cells [lmap load $loads {$load getInst}]]
  }
}

set moved_ports 0
set moved_cells 0
set moved_registers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [port_excluded [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set cells [expr {[$bterm getIoType] eq "OUTPUT" ? [output_chain $net] : [input_chain $net]}]
  if {[llength $cells] == 0} {
    continue
  }
  foreach cell $cells {
    set master [$cell getMaster]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved_cells
    if {[is_register $cell]} {
      incr moved_registers
    }
  }
  incr moved_ports
}
puts "port_registers: $moved_cells cells of $moved_ports ports moved beside their pins, $moved_registers of them registers"
