# Floorplan and scan check

# Read the inputs
foreach name {LEVEL DEF_FILE CONFIG LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
puts "Checking $level: $::env(DEF_FILE)"

# Limits of the specification
set partition_master seg_finder
set channel_limit 25.0
set chain_limit 400
set utilization_target 50.0
set utilization_band 5.0
set routing(seg_finder) {met1 met4}
set routing(oshakati_tf) {met1 met5}

# Planned pin sides, first matching pattern wins
# Scan ports 0 to 29 serve the chains of stations 1 and 2, and 30 to 59 those of stations 3 and 4.
set pin_sides(seg_finder) {
  hit_* south
  * north
}
set pin_sides(oshakati_tf) {
  clk south
  hit_* south
  trk_* north
  {scan_*\[[0-9]\]} west
  {scan_*\[[12][0-9]\]} west
  {scan_*\[[345][0-9]\]} east
  scan_out* east
  ctl_* west
  rst_n west
  scan_* west
}

# Items at each level
set items(seg_finder) {utilization pin_sides routing_layers scan_chains}
set items(oshakati_tf) {keep_outs pin_sides hits_under_partitions macro_orientation channels routing_layers scan_chains}
if {![info exists items($level)]} {
  puts "FAIL inputs: no rules for level $level"
  exit 2
}

# Read the flow's settings
set settings {}
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "the flow sets no $name"
  }
  dict get $::settings $name
}

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc is_std_cell {inst} {
  string match CORE* [[$inst getMaster] getType]
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc overlap {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Tell the single-input, single-output cells (buffers, inverters, delays) that chains and clocks pass
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc pin_of {inst name} {
  set mterm [[$inst getMaster] findMTerm $name]
  if {$mterm eq "NULL"} {
    return NULL
  }
  $inst getITerm $mterm
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the loads of a net through repeaters
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads_of $next]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# Find the port that drives a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[is_repeater [$inst getMaster]]} {
      set iterm [input_of $inst]
    } elseif {[[$driver getMTerm] getName] eq "GCLK"} {
      set iterm [pin_of $inst CLK]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# Check the starting utilization of a partition
proc check_utilization {} {
  set target [setting CORE_TARGET_UTILIZATION]
  if {abs($target - $::utilization_target) > 0.01} {
    return [list 0 "the flow aims at $target%, the specification at $::utilization_target%"]
  }
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[is_std_cell $inst] && [$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set share [expr {100.0 * $used / ([$::core dx] * double([$::core dy]))}]
  set ok [expr {abs($share - $target) <= $::utilization_band}]
  list $ok [format "cells and taps fill %.1f%% of the core (%.0f%% +- %.0f)" $share $target $::utilization_band]
}

# Check that no cell stands in a macro's halo
proc check_keep_outs {} {
  lassign [setting MACRO_HALO] halo_x halo_y
  set halo_x [expr {round($halo_x * $::dbu)}]
  set halo_y [expr {round($halo_y * $::dbu)}]
  set macros [macros_of *]
  if {![llength $macros]} {
    return [list 0 "no macros found"]
  }
  set boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend boxes [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set inside {}
  foreach inst [$::block getInsts] {
    if {![is_std_cell $inst] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $boxes {
      if {[overlap $box {*}[lrange $keep_out 1 end]]} {
        lappend inside "[$inst getName] by [lindex $keep_out 0]"
      }
    }
  }
  if {[llength $inside]} {
    return [list 0 "[llength $inside] cells inside halos, such as [lrange $inside 0 2]"]
  }
  list 1 "[llength $macros] macros, halos [um $halo_x] x [um $halo_y] um, no cell inside"
}

proc side_of {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set gaps [dict create west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      lappend sides [expr {[dict get $gaps $nearest] <= 0 ? $nearest : "inside"}]
    }
  }
  lsort -unique $sides
}

# Check that each signal pin lies on its planned edge
proc check_pin_sides {} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern side} $::pin_sides($::level) {
      if {[string match $pattern $name]} {
        break
      }
    }
    set found [side_of $bterm]
    incr count
    if {$found ne $side} {
      lappend wrong "$name on [expr {$found eq {} ? {no edge} : $found}], planned $side"
    }
  }
  if {[llength $wrong]} {
    return [list 0 "[llength $wrong] of $count pins off their edge, such as [join [lrange $wrong 0 2] {; }]"]
  }
  list 1 "$count pins on their planned edges"
}

# Check that each station's hits enter under its own partition
proc check_hits_under_partitions {} {
  set partitions [macros_of $::partition_master]
  if {![llength $partitions]} {
    return [list 0 "no $::partition_master instances"]
  }
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {![regexp {^hit_s(\d+)_} [$bterm getName] -> station]} {
      continue
    }
    incr count
    set partition [lindex $partitions [expr {$station - 1}]]
    set span [$partition getBBox]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] < [$span xMin] || [$box xMax] > [$span xMax]} {
          lappend wrong "[$bterm getName] at x [um [$box xMin]] outside [$partition getName]"
        }
      }
    }
  }
  if {!$count} {
    return [list 0 "no hit pins found"]
  }
  if {[llength $wrong]} {
    return [list 0 "[llength $wrong] hit pins outside their partition's span, such as [lrange $wrong 0 1]"]
  }
  list 1 "$count hit pins under their partitions"
}

# Check the macro orientation against the pin map
# Partitions and pT tables stand upright. The coordinate tables of a column face each other with
# their port 1 read data, so the lower one stands upright (MY in the east) and the upper one is
# flipped (MX, or R180 in the east).
proc check_macro_orientation {} {
  set wrong {}
  set count 0
  set middle [expr {([$::die xMin] + [$::die xMax]) / 2}]
  foreach inst [concat [macros_of $::partition_master] [macros_of *8x1024*]] {
    incr count
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] [$inst getOrient], planned R0"
    }
  }
  set tables [macros_of *32x256*]
  foreach inst $tables {
    incr count
    set box [$inst getBBox]
    set east [expr {[$box xMin] > $middle}]
    set upper 0
    foreach other $tables {
      set other_box [$other getBBox]
      if {$other ne $inst && ([$other_box xMin] > $middle) == $east && [$other_box yMin] < [$box yMin]} {
        set upper 1
      }
    }
    set planned [lindex {R0 MX MY R180} [expr {2 * $east + $upper}]]
    if {[$inst getOrient] ne $planned} {
      lappend wrong "[$inst getName] [$inst getOrient], planned $planned"
    }
  }
  if {!$count} {
    return [list 0 "no macros found"]
  }
  if {[llength $wrong]} {
    return [list 0 [join $wrong {; }]]
  }
  list 1 "$count macros in their planned orientation"
}

# Check the plain channels between the partitions
proc check_channels {} {
  set planned [setting PARTITION_CHANNEL]
  if {$planned > $::channel_limit} {
    return [list 0 "the flow plans $planned um, the specification allows $::channel_limit um"]
  }
  set boxes [lsort -integer -index 0 [lmap inst [macros_of $::partition_master] {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$inst getName]
  }]]
  if {[llength $boxes] < 2} {
    return [list 0 "fewer than two partitions"]
  }
  set widths {}
  set wrong {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set width [expr {double([lindex $right 0] - [lindex $left 1]) / $::dbu}]
    lappend widths [format %.2f $width]
    if {$width <= 0 || $width > $::channel_limit || [lindex $left 2] != [lindex $right 2]} {
      lappend wrong "[lindex $left 3] to [lindex $right 3] [format %.2f $width] um"
    }
  }
  if {[llength $wrong]} {
    return [list 0 "channels out of one row or over $::channel_limit um: [join $wrong {; }]"]
  }
  list 1 "channels $widths um (at most $::channel_limit)"
}

# Check the routing layers of the flow, the pins and the grid
proc check_routing_layers {} {
  lassign $::routing($::level) lowest highest
  if {[setting MIN_ROUTING_LAYER] ne $lowest || [setting MAX_ROUTING_LAYER] ne $highest} {
    return [list 0 "the flow routes [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned $lowest to $highest"]
  }
  set tech [[ord::get_db] getTech]
  set ceiling [[$tech findLayer $highest] getRoutingLevel]
  set above {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $ceiling} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$::block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $ceiling} {
          lappend above [$net getName]
        }
      }
    }
  }
  set above [lsort -unique $above]
  if {[llength $above]} {
    return [list 0 "shapes above $highest on [lrange $above 0 4]"]
  }
  list 1 "$lowest to $highest, no pin or grid shape above"
}

# Tell a spare flop, which stands off the chains with its clock held by a tie cell
proc is_tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[pin_of $inst CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]}
}

# Trace the scan chains
proc check_scan_chains {} {
  set limit [setting SCAN_CHAIN_MAX]
  if {$limit > $::chain_limit} {
    return [list 0 "the flow allows $limit flops a chain, the specification $::chain_limit"]
  }
  set scan_flops 0
  set plain_flops 0
  set spare_flops 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan_flops
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      if {[is_tied_spare $inst]} {
        incr spare_flops
      } else {
        incr plain_flops
      }
    }
  }
  set starts [lsort -dictionary [lmap bterm [$::block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
  }]]
  if {![llength $starts]} {
    return [list 0 "no scan_in ports"]
  }
  set problems {}
  set lengths {}
  set chained 0
  foreach start $starts {
    set net [[$::block findBTerm $start] getNet]
    set flops {}
    set clocks {}
    set partitions {}
    set end ""
    while {$end eq ""} {
      set next {}
      foreach load [loads_of $net] {
        if {[string match *dbBTerm* $load] && [string match scan_out* [$load getName]]} {
          lappend next $load
        } elseif {[string match *dbITerm* $load]} {
          set name [[$load getMTerm] getName]
          set inst [$load getInst]
          if {$name eq "SCD" || ([[$inst getMaster] getName] eq $::partition_master && [string match scan_in* $name])} {
            lappend next $load
          }
        }
      }
      if {[llength $next] != 1} {
        set end [expr {[llength $next] ? "a branch" : "no scan load"}]
        break
      }
      set load [lindex $next 0]
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set inst [$load getInst]
        if {$inst in $flops} {
          set end "a loop"
          break
        }
        lappend flops $inst
        lappend clocks [clock_root [pin_of $inst CLK]]
        set q [pin_of $inst Q]
        if {$q eq "NULL"} {
          set q [pin_of $inst Q_N]
        }
        set net [$q getNet]
        if {$net eq "NULL"} {
          set end "an open output"
        }
      } else {
        set inst [$load getInst]
        lappend partitions [$inst getName]
        set net [[pin_of $inst [string map {scan_in scan_out} [[$load getMTerm] getName]]] getNet]
        if {$net eq "NULL"} {
          set end "an open partition output"
        }
      }
    }
    if {![string match scan_out* $end]} {
      lappend problems "$start ends at $end"
      continue
    }
    incr chained [llength $flops]
    lappend lengths [llength $flops]
    if {[llength $flops] > $::chain_limit} {
      lappend problems "$start holds [llength $flops] flops"
    }
    if {[llength $partitions] > 1 || ([llength $partitions] && [llength $flops])} {
      lappend problems "$start crosses a partition edge ($partitions with [llength $flops] top flops)"
    }
    if {[llength [lsort -unique $clocks]] > 1} {
      lappend problems "$start mixes clocks [lsort -unique $clocks]"
    }
    if {[llength $flops] && [string match *sync.meta* [[lindex $flops end] getName]]} {
      lappend problems "$start ends on synchronizer stage [[lindex $flops end] getName]"
    }
  }
  if {$plain_flops} {
    lappend problems "$plain_flops flops are not scan flops"
  }
  if {$chained != $scan_flops} {
    lappend problems "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }
  if {[llength $problems]} {
    return [list 0 "[llength $problems] faults, such as [join [lrange $problems 0 3] {; }]"]
  }
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  list 1 "[llength $starts] chains, $chained flops, longest $longest (at most $limit), $spare_flops spare flops off the chains"
}

# Run every item of the level
set failed 0
foreach item $items($level) {
  if {[catch {check_$item} result]} {
    set result [list 0 "cannot evaluate: $result"]
  }
  lassign $result ok detail
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failed
  }
}
if {$failed} {
  puts "Floorplan check of $level: $failed of [llength $items($level)] items failed"
  exit 1
}
puts "Floorplan check of $level: all [llength $items($level)] items passed"
exit 0
