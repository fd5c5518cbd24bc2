# Repair behind the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the port budgets from the built tree
# scan_en stays free, as in the rest of the flow, so that hold along the chains is repaired too.
set ::clock_tree_built 1
set ::scan_shift_paths 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Report the tree as built
# The partitions' own trees count from their clock pins, as their views give them.
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -include_internal_latency -digits 3

# Delay the trunk to the insertion target
# The blocks beside this one on the chip's clock spine are built to the same insertion, so a tree
# that ends early fails hold there. Delay stages go between the clock pin and the trunk driver,
# where every register shares them and the skew stays as built.
set target $::env(CLOCK_INSERTION_TARGET)
set stage_cell $::env(CLOCK_DELAY_CELL)
set port_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set stages 0
set delay_stages {}
set mean [mean_clock_arrival clk slow]
puts [format "Clock insertion: mean %.3f ns at the slow corner before delay stages, target %.3f ns" $mean $target]
while {$stages < 12} {
  set location [list [expr {double($pin_x) / $dbu - 10 - 4 * $stages}] [expr {double($pin_y) / $dbu + 12}]]
  set stage [insert_buffer -buffer_cell $stage_cell -net [get_nets [$port_net getName]] -location $location \
    -buffer_name clock_delay -net_name clock_delay]
  lappend delay_stages $stage
  estimate_parasitics -placement
  set later [mean_clock_arrival clk slow]
  set step [expr {$later - $mean}]
  incr stages

  # Take back a stage that overshoots by more than the one before fell short
  if {$later - $target > $target - $mean} {
    set inst [$block findInst [get_full_name $stage]]
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr stages -1
    set delay_stages [lrange $delay_stages 0 end-1]
    estimate_parasitics -placement
    break
  }
  set mean $later
  puts [format "Clock insertion: stage %d adds %.3f ns, mean %.3f ns" $stages $step $mean]
  if {$mean >= $target} {
    break
  }
}
foreach stage $delay_stages {
  set_dont_touch $stage
}
set mean [mean_clock_arrival clk slow]
puts [format "Clock insertion: %d delay stages, mean %.3f ns at the slow corner" $stages $mean]

# Read the constraints again, so that the port budgets count from the delayed tree
source $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3
report_clock_skew -include_internal_latency -digits 3
report_clock_skew -hold -include_internal_latency -digits 3

# Hold the spare flip-flops now that the tree stands
# Repair would otherwise size them down or move them, as it does any free cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# Time the partitions by their budgets as well as by their real arcs
source [file join [file dirname [info script]] budget_scenes.tcl]
estimate_parasitics -placement
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  puts [format "Scene %s before repair: setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}

# Repair setup and hold
# Hold into a partition is padded on the top's side of its pins, each instance by its own
# clock arrival, since the partitions share one netlist.
repair_timing_helper

# Legalize the repair cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  puts [format "Scene %s after repair: setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes budget_slow -group_path_count 5 -format end
report_checks -path_delay min -scenes {budget_slow budget_fast} -group_path_count 5 -format end
