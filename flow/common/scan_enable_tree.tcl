# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_16]
set branch_master [$db findMaster sky130_fd_sc_hd__buf_16]
set leaf_size $::env(SCAN_ENABLE_LEAF_SIZE)
set branch_size $::env(SCAN_ENABLE_BRANCH_SIZE)
set repeater_reach 400

# Collect the loads of scan_en behind the repair's buffers and inverters
# At the top, repair left chains up to 18 cells deep with 1.25 ns at the far flops, and in the
# partition it spent over 600 small buffers on its 5,000 flops, so these cells go and a tree of
# even depth is built in their place. Every load must see scan_en upright.
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set buffers {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  set next {}
  foreach item $nets {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      set buffer [get_property $cell is_buffer]
      set inverter [get_property $cell is_inverter]
      if {$buffer || $inverter} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ $inverter}]]
          }
        }
      } elseif {$inverted} {
        error "Scan enable tree: [$inst getName] takes scan_en inverted"
      } else {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  set nets $next
}

# Take the old buffers out
foreach item $sinks {
  [lindex $item 0] disconnect
}
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Split a set of points in two at the median of its longer side
proc halves {points} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]
}

# Split a set into parts of at most a given size
proc parts {points size} {
  set done {}
  set open [list $points]
  while {[llength $open]} {
    set group [lindex $open end]
    set open [lrange $open 0 end-1]
    if {[llength $group] > $size} {
      lappend open {*}[halves $group]
    } else {
      lappend done $group
    }
  }
  return $done
}

# Build a buffer over a set of loads at their centre and return its place
proc drive {loads master} {
  set block [ord::get_db_block]
  # Name cell and net apart, because a netlist cannot hold a cell and a wire of one name
  set number [incr ::scan_enable_count]
  set inst [odb::dbInst_create $block $master "scan_enable_buffer_$number"]
  set net [odb::dbNet_create $block "scan_enable_net_$number"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap p $loads {lindex $p 1}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap p $loads {lindex $p 2}]] / double([llength $loads]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input [lindex [lmap i [$inst getITerms] {if {![$i isInputSignal]} continue; set i}] 0]
  list $input $x $y
}

# Build the tree from the flops up
# A leaf takes at most the level's leaf size in loads (24 are about 0.15 pF of scan enable pins),
# and every branch above drives at most the branch size in buffers.
set ::scan_enable_count 0
set level [lmap group [parts $sinks $leaf_size] {
  drive $group $leaf_master
}]
set depth 1
while {[llength $level] > 1} {
  set level [lmap group [parts $level $branch_size] {
    drive $group $branch_master
  }]
  incr depth
}

[lindex $level 0 0] connect $port_net

# Repeat the way from the scan_en pin to the root
# The root stands in the middle of the flops, often a millimetre or more from the pin.
# Each new repeater comes between the pin and the last one, so they are laid from the root outwards.
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set pin_x [expr {max([$pin xMax], [[$block getCoreArea] xMin])}]
set pin_y [$pin yMin]
lassign [lrange [lindex $level 0] 1 2] root_x root_y
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set repeaters [expr {int(ceil(double($length) / $dbu / $repeater_reach))}]
for {set i $repeaters} {$i >= 1} {incr i -1} {
  set share [expr {double($i - 1) / $repeaters}]
  set x [expr {($pin_x + $share * ($root_x - $pin_x)) / $dbu}]
  set y [expr {($pin_y + $share * ($root_y - $pin_y)) / $dbu}]
  insert_buffer -buffer_cell [$branch_master getName] -net [get_nets [$port_net getName]] \
    -location [list $x $y] -buffer_name scan_enable_repeater -net_name scan_enable_wire
}

puts "Scan enable tree: [llength $buffers] repair cells replaced by $::scan_enable_count buffers in $depth levels over [llength $sinks] loads, $repeaters repeaters from the pin"
