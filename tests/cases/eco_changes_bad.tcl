read_db $::env(CHANGES_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "eco_changes_bad: no master $name"
    exit 1
  }
  return $master
}

# one in twenty standard cells moved by a site, past the 4% budget
set logic {}
set clock_buffer NULL
set clock_net NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      set drives_clock 1
      if {$clock_buffer eq "NULL" && [string match BUFx12_* [$master getName]]} {
        set clock_buffer $inst
        set clock_net $net
      }
    }
  }
  if {!$drives_clock} {
    lappend logic $inst
  }
}
set site [[lindex [$block getRows] 0] getSite]
set moved 0
for {set i 0} {$i < [llength $logic]} {incr i 20} {
  set inst [lindex $logic $i]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  incr moved
}

# a clock buffer resized, and a buffer hung on its net
if {$clock_buffer eq "NULL"} {
  puts "eco_changes_bad: no BUFx12 clock buffer found"
  exit 1
}
# the flow holds the clock cells and nets dont_touch after the tree
$clock_buffer setDoNotTouch 0
$clock_net setDoNotTouch 0
$clock_buffer swapMaster [find_master BUFx16f_ASAP7_75t_R]
set planted [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] eco_changes_planted]
lassign [$clock_buffer getLocation] x y
$planted setLocation $x $y
$planted setPlacementStatus PLACED
[$planted findITerm A] connect $clock_net

# a bank moved by one site
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set bank $inst
    break
  }
}
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [$site getWidth]}] $y
$bank setPlacementStatus FIRM

# ing_valid shifted along the north edge; the sideband pins stay on the south edge of the base
set bpin [lindex [[$block findBTerm ing_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {4 * [$layer getPitch]}]
set x0 [expr {[$box xMin] + $shift}]
set y0 [$box yMin]
set x1 [expr {[$box xMax] + $shift}]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1

write_db $::env(CHANGES_BAD_ODB)
puts "eco_changes_bad: wrote $::env(CHANGES_BAD_ODB): $moved cells moved, [$clock_buffer getName] resized,\
  eco_changes_planted on [$clock_net getName], [$bank getName] moved, ing_valid shifted"
