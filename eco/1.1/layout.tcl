# Release 1.1 ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_base.odb 5_9_base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Read the constraints behind the built tree
# scan_en stays free, as in the rest of the flow, so the chains are timed as well.
set ::clock_tree_built 1
set ::scan_shift_paths 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/signoff_timing.tcl

# Time every mode and corner as sign-off does, and tell whether anything fails
# The session's slow and fast corners take the same parasitics, so that repairs see sign-off's wires.
proc time_layout {stage} {
  signoff_timing::start $::env(RESULTS_DIR)/$::env(ECO_STEM)_$stage [file dirname $::env(LEVEL_SDC)]
  signoff_timing::extract
  signoff_timing::read_parasitics
  puts "ECO timing $stage:"
  signoff_timing::report_table
  set setup [signoff_timing::worst_of_all setup]
  set hold [signoff_timing::worst_of_all hold]
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns over every mode and corner, %d slew, %d load, %d fanout, %d s into the stage" \
    $stage $setup $hold $slew $load $fanout [expr {[clock seconds] - $::started}]]
  expr {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) || $slew + $load + $fanout > 0}
}

# Note every cell of the base with its place and its nets
set base_cells {}
set base_status {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
set base_wires {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set base_wires [$net getName] 1
  }
}
time_layout before

# Write the base's cells and ports for the patch
set layout_file $::env(RESULTS_DIR)/$::env(ECO_STEM)_layout.txt
set file [open $layout_file w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $file "port [$bterm getName] [$net getName] [$bterm getIoType]"
  }
}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  if {[llength $pins]} {
    puts $file "cell [$inst getName] [[$inst getMaster] getName] [join $pins]"
  }
}
close $file

# Work out the patch from the changed netlist
set patch_file $::env(RESULTS_DIR)/$::env(ECO_STEM)_patch.tcl
exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/netlist_patch.py \
  --changed $::env(ECO_NETLIST) --differing $::env(ECO_DIFFERENCES) --layout $layout_file \
  {*}[concat {*}[lmap lib $::env(SLOW_LIB_FILES) { list --lib $lib }]] \
  --prefix $::env(ECO_PREFIX) --out $patch_file >@ stdout 2>@ stderr
source $patch_file

# Close the horizontal layers over the partitions, as the base route did
set rows_y [[$block getGCellGrid] getGridY]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(HARDENED_BLOCKS)} {
    continue
  }
  set box [$inst getBBox]
  set top [$box yMax]
  foreach y $rows_y {
    if {$y >= $top} {
      set top $y
      break
    }
  }
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] $top] { expr {double($value) / $dbu} }]
  foreach layer {met1 met3 met5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# Take the fillers out; they come back once the patch is placed
remove_fillers
global_route -start_incremental

# Build the new cones
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}
set patch_names {}
foreach entry $patch_cells {
  lassign $entry name master_name source wiring
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $wiring {
    [$inst findITerm $pin] connect [find_net $net_name]
  }
  lappend patch_names $name
}

# Move the changed registers' data inputs onto the new cones
set freed {}
set swept_nets {}
foreach entry $patch_reconnect {
  lassign $entry register pin net_name
  set inst [$block findInst $register]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  if {$old ne "NULL"} {
    lappend freed [$old getName]
    lappend swept_nets [$old getName]
  }
}
puts "ECO: [llength $patch_names] cells added, [llength $patch_reconnect] register inputs moved"

# Sweep the gates that drive nothing now
# Antenna diodes count as no load. Registers, macros, taps and the clock tree stay.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set removed {}
while {[llength $freed]} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [loads_of $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]] && [$inst getName] ni $patch_names} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch] || [$driver getName] in $patch_names} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      } elseif {$pin_net ne $net} {
        lappend freed [$pin_net getName]
      }
    }
  }
  set inputs [lmap pin_net $inputs { $pin_net getName }]
  lappend swept_nets {*}$inputs
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend freed {*}$inputs
}
puts "ECO: [llength $removed] cells swept"

# Start each new cell at the middle of what it connects to
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
foreach name $patch_names {
  dict set placed $name 0
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach name $patch_names {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        set peer_name [$peer getName]
        if {[dict exists $placed $peer_name] && ![dict get $placed $peer_name]} {
          continue
        }
        lassign [cell_centre $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
}
foreach name $patch_names {
  if {![dict get $placed $name]} {
    error "ECO: $name has nothing placed to start from"
  }
}

# Place the spare gates
source $::env(ECO_DIR)/spares.tcl

# Legalize the new cells with every base cell held in place
proc hold_base {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} {
      if {$held} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [dict get $::base_status [$inst getName]]
      }
    }
  }
}
source $::env(ECO_PADDING_TCL)
hold_base 1
detailed_placement
hold_base 0
check_placement -verbose
set_dont_touch [get_cells spare_*]

# Route the patch on the global grid and repair timing on its nets alone
# Every base cell and net is held, so the repairs can only size and buffer the new logic.
proc touched_nets {} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $::base_cells $name] && [dict get $::base_cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [concat [lmap entry $::patch_reconnect { lindex $entry 2 }] $::swept_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  return $touched
}
proc hold_untouched {held} {
  if {!$held} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    set_dont_touch [get_cells spare_*]
    return
  }
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name] && ![string match spare_* $name]} {
      unset_dont_touch [get_cells $name]
    }
  }
  dict for {name net} [touched_nets] {
    if {![string match spare_* $name]} {
      unset_dont_touch [get_nets $name]
    }
  }
}

# Stop if a repair changed a base cell
proc check_base_cells {step} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $::base_cells $name] && [dict get $::base_cells $name] ne $now} {
      puts "ECO: $step changed $name from [dict get $::base_cells $name] to $now"
      incr changed
    }
  }
  if {$changed} {
    error "ECO: $step changed $changed base cells"
  }
}

proc reroute_touched {} {
  set count 0
  dict for {name net} [touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  puts "ECO: $count nets routed again on the global grid"
}
reroute_touched
estimate_parasitics -global_routing
global_route -start_incremental
hold_untouched 1
hold_base 1
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
hold_base 0
hold_untouched 0
check_base_cells "repair on the global route"
check_placement -verbose
reroute_touched

# Route in detail, and repair antennas on the changed nets until none is left
for {set round 1} {$round <= 4} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_route_$round.drc -verbose 1
  set antennas [check_antennas]
  puts "ECO: detailed route $round, $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
  global_route -start_incremental
  hold_base 1
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  hold_base 0
  check_base_cells "antenna repair"
  reroute_touched
}

puts "ECO: routed [expr {[clock seconds] - $started}] s into the stage"

# Time the routed patch and repair what it missed
if {[time_layout routed]} {
  global_route -start_incremental
  hold_untouched 1
  hold_base 1
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  hold_base 0
  hold_untouched 0
  check_base_cells "repair on the routed layout"
  reroute_touched
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_route_repair.drc -verbose 1
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the patch
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *__fill_* $master]} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    incr added
  } else {
    lassign [dict get $base_cells $name] old_master x y orient
    if {$old_master ne $master} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
  }
}
set rerouted 0
set touched [touched_nets]
foreach net [$block getNets] {
  if {![dict exists $base_wires [$net getName]] || [dict exists $touched [$net getName]]} {
    incr rerouted
  }
}
set file [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_spares.txt w]
foreach name $spare_names {
  puts $file "$name [[[$block findInst $name] getMaster] getName]"
}
close $file
set file [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $file [join $entry " "]
}
close $file
puts [format "ECO patch: %d cells added (%d patch, %d spare), %d removed, %d resized, %d moved, %d nets routed" \
  $added [llength $patch_names] [llength $spare_names] [llength $removed] $resized $moved $rerouted]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Count what is left
set failing [time_layout after]
set antennas [check_antennas]
drt::check_drc -output_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_after.drc
puts [format "ECO after: %d antenna violations, stage took %d s" $antennas [expr {[clock seconds] - $started}]]

# Stop on a failing result
# The database is written before this count, as it always was, so a failing one is taken away.
if {$failing || $antennas} {
  file delete $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
  error "ECO: the patched layout fails (timing [expr {$failing ? "misses" : "met"}], $antennas antenna violations)"
}
