# Parasitics of a layout as sign-off extracts them

source [file join [file dirname [info script]] .. flow common signoff_timing.tcl]

read_db $::env(ODB_FILE)

# Extract every corner from a DEF of the layout
signoff_timing::start $::env(WORK_DIR) $::env(WORK_DIR)
signoff_timing::extract

# Name each file after the flow corner that reads it
foreach corner [signoff_timing::corner_names] {
  set flow_corner [dict get $signoff_timing::corners $corner corner]
  set spef $::env(OUT_PREFIX)_$flow_corner.spef
  file rename -force [dict get $signoff_timing::parasitics $corner] $spef
  puts "Parasitics: $corner written to $spef"
}
