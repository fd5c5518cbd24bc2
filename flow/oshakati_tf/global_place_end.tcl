# Global placement end

# Remove the partial blockages
# They thin out global placement alone. DEF readers take no blockage that is both soft and
# partial, and the detailed placer would treat one as hard over the taps.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Global placement: $removed partial blockages removed"

# Buffer the hit ports
source [file join [file dirname [info script]] hit_buffers.tcl]

# Make the spare gates
source [file join [file dirname [info script]] .. common spares.tcl]
