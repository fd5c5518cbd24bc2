# Budget scenes

# Add a scene at each flow corner that times the partitions by their budgeted models
# Each model keeps the partition's pins and sets every input check and output arc from the
# port budgets, counted from the instance's clock pin plus the partition's own insertion. The
# flow's repairs then work to the budgets as well as to the partition's real arcs, which the
# corners' own scenes keep. Sign-off and the hand-off constraints never read these models.
foreach corner $::env(CORNERS) {
  set budget_lib $::env(BUDGET_LIB_$corner)
  set real_libs $::env([string toupper $corner]_LIB_FILES)

  # Read the model, then the real view again, since a corner takes a cell's delays from the
  # library read last
  read_liberty -corner $corner $budget_lib
  read_liberty -corner $corner $::env(PARTITION_[string toupper $corner]_LIB)

  set scene_libs [lmap lib $real_libs { expr {$lib eq $::env(PARTITION_[string toupper $corner]_LIB) ? $budget_lib : $lib} }]
  define_scene budget_$corner -liberty $scene_libs
  puts "Budget scenes: budget_$corner reads [file tail $budget_lib]"
}
