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
