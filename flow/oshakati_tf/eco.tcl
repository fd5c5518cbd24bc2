# Routed top ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Read the constraints behind the built tree
# scan_en stays free, as in the rest of the flow, so the chains are timed as well.
set ::clock_tree_built 1
set ::scan_shift_paths 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Time the partitions by their budgets as well as by their real arcs
source [file join [file dirname [info script]] budget_scenes.tcl]

# Extract each corner as sign-off extracts it
# Sign-off reads a DEF of the layout with OpenROAD's extractor and the kit's via resistance, so
# the repairs here see the wires that it sees. The files stay beside the stage's results.
source $::env(PROJECT_DIR)/flow/common/signoff_timing.tcl
proc extract_corners {stage} {
  signoff_timing::start $::env(RESULTS_DIR)/${stage}_extract $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)
  signoff_timing::extract
  signoff_timing::read_parasitics

  # Give each budget scene its corner's wires, which a corner's read does not reach
  dict for {corner values} $signoff_timing::corners {
    set flow_corner [dict get $values corner]
    if {$flow_corner in $::env(CORNERS)} {
      read_spef -corner budget_$flow_corner [dict get $signoff_timing::parasitics $corner]
    }
  }
}

# Count the violations on the extracted wires
# The budget scenes count with the corners' own, and hold counts at the slow corner too, where
# the budgets' minimums also hold.
proc count_violations {label} {
  foreach scene {slow fast budget_slow budget_fast} {
    puts [format "ECO %s: scene %s, setup %.3f ns, hold %.3f ns" $label $scene [worst_slack -max -scene $scene] \
      [worst_slack -min -scene $scene]]
  }
  set setup [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene budget_slow])}]
  set hold [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene budget_fast],
    [worst_slack -min -scene budget_slow])}]
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set antennas [check_antennas]
  drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_$label.drc
  set markers 0
  set file [open $::env(REPORTS_DIR)/5_4_eco_$label.drc]
  foreach line [split [read $file] \n] {
    if {[string match {violation type:*} $line]} {
      incr markers
    }
  }
  close $file
  puts [format "ECO %s: setup %.3f ns at slow, hold %.3f ns at fast, %d slew, %d load, %d fanout, %d antenna, %d DRC" \
    $label $setup $hold $slew $load $fanout $antennas $markers]
  return [expr {$setup < 0 || $hold < 0 || $slew + $load + $fanout + $antennas + $markers > 0}]
}

# Report the clock and the worst paths
proc report_corners {} {
  report_clock_latency -include_internal_latency -digits 3
  report_clock_skew -include_internal_latency -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay max -scenes budget_slow -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -scenes {budget_slow budget_fast} -group_path_count 5 -format end -digits 3
}

extract_corners 5_4_eco_before
set failing [count_violations before]
report_corners

# Keep the routed database when nothing fails
# The file is copied rather than written from this session, because the database is not
# to be saved after an extraction.
if {!$failing} {
  puts "ECO: nothing to repair"
  exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# Note where every cell stands
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Unroute every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# Route the changes, repair their antennas and fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route.drc -verbose 1
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route.drc -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Count what is left
extract_corners 5_4_eco_after
count_violations after
report_corners
