# Level abstract for one corner

# Read the cells and the macros of this corner
foreach lib [concat $::env(KIT_LIB) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Take the extracted wires of a routed layout, else estimates
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

# Read the constraints without the port drivers
# The top times its own drivers, and a driving cell here would be counted into every arc.
# Behind a built tree the budgets count from the tree's mean arrival, as in the flow.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the model with the constraints' derates in force
# The timer counts them into the model's checks alone and writes its delay arcs nominal. A
# parent's derates scale those arcs but never the checks, which hold the level's whole clock
# insertion. Uncertainty and source latency are the parent's to add.
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(OUT_FILE)

# Write the LEF once
if {$::env(LEF_FILE) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
