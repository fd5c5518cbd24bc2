# Plain SDC of one mode

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints of the mode behind the built tree
# The budgets then count from the registers' mean clock arrival through a reference pin.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
write_sdc -no_timestamp $::env(OUT_FILE)

# Check that the file stands alone
set file [open $::env(OUT_FILE)]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text] || [string first /opt/ $text] >= 0} {
  puts "Plain SDC: $::env(OUT_FILE) still names a file of this machine"
  exit 1
}
puts "Plain SDC: $::env(MODE) written to $::env(OUT_FILE), [llength [split $text \n]] lines"
