# Final layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Connect the supplies of the cells that the repairs added
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# Write the DEF without routing obstructions, and the netlist
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Time the layout on wires extracted as sign-off extracts them
# The flow's own final report would extract with the platform's rules and the router's
# extractor, which read setup and hold differently from sign-off.
source $::env(PROJECT_DIR)/flow/common/signoff_timing.tcl
signoff_timing::start $::env(RESULTS_DIR)/6_report_extract $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)
signoff_timing::extract
signoff_timing::read_parasitics
set_propagated_clock [all_clocks]
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_cell_usage
puts [format "Final: setup %.3f ns at slow, hold %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
