# Repair behind the clock tree

# Count the port budgets from the built tree
# The constraints are read again now that the tree stands, so each budget counts from the
# mean clock arrival at the registers. scan_en stays free, as in the rest of the flow, so
# that hold along the chains is repaired too.
set ::clock_tree_built 1
set ::scan_shift_paths 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement

# Report the tree
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3

# Hold the spare flip-flops now that the tree stands
# Repair would otherwise size them down or move them, as it does any free cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# Repair setup and hold
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
