# Hit port buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the strip rows under the partitions
set floor [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seg_finder"} {
    set floor [expr {min($floor, [[$inst getBBox] yMin])}]
  }
}
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $floor} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
if {![llength $rows]} {
  error "Hit buffers: no rows under the partitions"
}
set site_width [[[lindex $rows 0] getSite] getWidth]

# Find the single-input, single-output cell that a net feeds alone
proc repeater_after {net} {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getIoType
  }]
  if {[lsort $signals] ne {INPUT OUTPUT}} {
    return ""
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Stand each hit port's buffer under its pin, neighbours in different rows
# The placer let some of these buffers drift hundreds of um along the strip, and their wires then
# crowded its few horizontal tracks. Under its pin, each hit runs straight up into the partition.
set hits {}
foreach bterm [$block getBTerms] {
  if {![string match hit_* [$bterm getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend hits [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}
set moved 0
set dropped 0
foreach hit [lsort -integer -index 0 $hits] {
  lassign $hit x bterm
  set buffer [repeater_after [$bterm getNet]]
  if {$buffer eq ""} {
    continue
  }
  set row [lindex $rows [expr {$moved % [llength $rows]}]]
  set left [expr {$x - [[$buffer getMaster] getWidth] / 2}]
  set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $left [[$row getBBox] yMin]
  $buffer setPlacementStatus PLACED
  incr moved

  # Drop the repeaters that placement put between the buffer and the partition
  # They were sized for the buffer's earlier place, often hundreds of um away, and now lead the
  # hit on a detour over the partitions. A chain with an odd count of inverters stays.
  set chain {}
  set inverters 0
  set next [repeater_after [output_net $buffer]]
  while {$next ne ""} {
    lappend chain $next
    incr inverters [[[get_cells [$next getName]] liberty_cell] is_inverter]
    set next [repeater_after [output_net $next]]
  }
  if {![llength $chain] || $inverters % 2} {
    continue
  }
  set last [output_net [lindex $chain end]]
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
  }
  foreach inst $chain {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "Hit buffers: $moved buffers placed under their pins in [llength $rows] rows"
puts "Hit buffers: $dropped repeaters dropped between the buffers and the partitions"
