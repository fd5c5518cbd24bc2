# Hit input delays

# Give each hit input one delay cell in place of a port buffer
# Hits may change as early as the clock at the partition's edge, so each bit needs about half a
# nanosecond more than its wire at the fast corner before it reaches both capture registers. One
# delay cell a bit serves as the port's buffer and as its hold padding, where a buffer and the
# repair's own hold cells took two or three.
# The cell stands at the pin, so that no long wire hangs from the pin alone, and repair may
# neither take it out nor size it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell $::env(HIT_DELAY_CELL)
set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match hit_* $name]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 3.0}]]
  set index [regsub -all {[^0-9]} $name {}]
  set cell [insert_buffer -buffer_cell $delay_cell -net [get_nets [[$bterm getNet] getName]] -location $location \
    -buffer_name hit_delay_$index -net_name hit_delay_$index]
  set_dont_touch $cell
  incr inserted
}
puts "Hit delays: $inserted $delay_cell cells"

# Buffer the other data inputs at their pins
# Sign-off wants a buffer between every input port and the logic behind it. The clock and
# scan_en keep their trees, which the tree builder and the scan enable script build.
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [string match hit_* $name]
      || $name in {clk scan_en} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set index [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell $::env(INPUT_BUFFER_CELL) -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name input_$index -net_name input_$index
  incr buffered
}
puts "Input buffers: $buffered $::env(INPUT_BUFFER_CELL) cells"
