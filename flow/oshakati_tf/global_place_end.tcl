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

# Move the partitions' settings registers over the middle of the partition row
# Their outputs reach the control pins on the north edge of every partition within the control
# budget only from there. Global placement, which does not see the budgets, put them by the
# control port about 850 um north of the row, and the far partitions missed the budget by up to
# 0.2 ns. Detailed placement legalizes them where they are put.
set dbu [$block getDbUnitsPerMicron]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "seg_finder"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set row_left [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set row_top [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set x [expr {($row_left + $row_right) / 2 - round(30 * $dbu)}]
set y [expr {$row_top + round(4 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match {u_ctl_regs.pattern_en*} [$inst getName]] || [string match {u_ctl_regs.min_layers*} [$inst getName]]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + round(10 * $dbu)}]
    incr moved
  }
}
puts [format "Global placement: %d partition settings registers moved over the middle of the partition row" $moved]
if {$moved != 6} {
  error "expected the 6 registers of pattern_en and min_layers in u_ctl_regs, found $moved"
}

# Buffer the hit ports
source [file join [file dirname [info script]] hit_buffers.tcl]

# Make the spare gates
source [file join [file dirname [info script]] .. common spares.tcl]
