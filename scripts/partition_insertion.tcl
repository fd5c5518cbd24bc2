# Partition clock insertion

# Reads the routed partition at one corner and writes the mean clock arrival at its registers,
# counted from its clock pin, as its port budgets count it. The top's budget models add it to
# the clock arrival at each instance's pin.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Clock the pin ideally, with no driver, as the views are written
create_clock -name clk -period 12.475 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Average the arrivals at the tree's sinks
# Macros and clock gates are no sinks, as in the budgets' own count.
set total 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set total [expr {$total + ($early + $late) / 2}]
  incr count
}
if {$count == 0} {
  error "no register clocked by clk"
}
set mean [expr {$total / $count}]
puts [format "Partition insertion: %s, %d registers, mean %.4f ns" $::env(CORNER) $count $mean]
set file [open $::env(OUT_FILE) w]
puts $file [format %.4f $mean]
close $file
