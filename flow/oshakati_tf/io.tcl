# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Find the macros by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "seg_finder"} {
    lappend partitions $inst
  } elseif {[string match sky130_sram_* $name]} {
    lappend srams $inst
  }
}

# Place each hit straight under the partition pin that it feeds
set hits 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match hit_* [$bterm getName]]} {
        continue
      }
      set pin [lindex [[$iterm getMTerm] getMPins] 0]
      set shape [lindex [$pin getGeometry] 0]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {double([$box dx]) / $dbu}]
      place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
        -location [list $x 0] -pin_size [list $width 1.0] -force_to_die_boundary
      incr hits
    }
  }
}

# Place the main clock at the south edge, in the middle channel between the partitions
set boxes [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set middle [expr {[llength $boxes] / 2}]
set clk_x [expr {([lindex $boxes $middle-1 1] + [lindex $boxes $middle 0]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer met2 -location [list $clk_x 0] -force_to_die_boundary

# Keep each track slot on the north edge over its pT table
set tables [lsort -integer -index 0 [lmap inst $srams {
  if {![string match *8x1024* [[$inst getMaster] getName]]} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set trk_bits [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {trk_data\[*}]]
set slots [llength $tables]
set slot_bits [expr {$trk_bits / $slots}]
for {set slot 0} {$slot < $slots} {incr slot} {
  set names [list "trk_valid\[$slot\]"]
  for {set bit 0} {$bit < $slot_bits} {incr bit} {
    lappend names "trk_data\[[expr {$slot * $slot_bits + $bit}]\]"
  }
  if {$slot == $slots / 2} {
    lappend names trk_first
  }
  lassign [lindex $tables $slot] left right
  set_io_pin_constraint -region top:[expr {$left / $dbu}]-[expr {$right / $dbu}] -pin_names $names -group -order
}

# Put each partition's chains on the nearer of the west and east edges of the channel over the
# partitions
# Their ports face the partitions' north edges along that channel. Led round the SRAM columns
# instead, they crowded the channel under the west pT table. With every output on the east edge,
# the chains of the western partitions crossed the whole die in that channel and overflowed it
# under the east coordinate tables.
set partition_top 0
foreach inst $partitions {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
}
set column_bottom [$die yMax]
set column_top 0
foreach inst $srams {
  if {[string match *32x256* [[$inst getMaster] getName]]} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set chain_west {}
set chain_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[} $name] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "seg_finder"} {
        continue
      }
      set box [$inst getBBox]
      if {([$box xMin] + [$box xMax]) / 2 < $die_middle} {
        lappend chain_west $name
      } else {
        lappend chain_east $name
      }
    }
  }
}
set low [expr {double($partition_top) / $dbu + 2}]
set high [expr {double($column_bottom) / $dbu - 2}]
set_io_pin_constraint -region left:$low-$high -pin_names $chain_west
set_io_pin_constraint -region right:$low-$high -pin_names $chain_east

# Put the control port, clocks, resets and the top's own chains on the west edge over the
# coordinate tables, and the top's chain outputs on the east
set low [expr {double($column_top) / $dbu + 10}]
set high [expr {$die_top - 10}]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $chain_west || $name in $chain_east} {
    continue
  }
  if {[string match ctl_* $name] || $name in {rst_n scan_en scan_mode} || [string match scan_in* $name]} {
    lappend west $name
  } elseif {[string match scan_out* $name]} {
    lappend east $name
  }
}
set_io_pin_constraint -region left:$low-$high -pin_names $west
set_io_pin_constraint -region right:$low-$high -pin_names $east
puts [format "Pins: %d hits under the partitions, clk at %.2f um" $hits $clk_x]
puts "Pins: [llength $chain_west] partition chain ports west and [llength $chain_east] east of the channel, [llength $west] west, [llength $east] east, $trk_bits tracks north"
