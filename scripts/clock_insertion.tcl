# Clock insertion and skew across both levels

source [file join [file dirname [info script]] flat_design.tcl]

# Limits of the specification
set insertion_limit 6.0
set skew_limit 0.7
set clock_port clk

read_flat_design

# Propagate the clocks with the constraints' driver and derates
# Every clock pin of the block gets its clock, so that a register on none of them shows.
# Insertion is the late arrival less that at the pin. The timer puts the driver's delay on
# the pin's net, about 0.1 ns at the slow corner, so it is counted in, which errs on the safe
# side. Skew is taken between the midpoints of early and late, so that the derate does not
# count as skew.
foreach port [get_ports *clk] {
  create_clock -name [get_name $port] -period 12.475 $port
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $port
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Read the rising arrival at a pin as {early late}
proc rising_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# Collect the flop and SRAM clock pins of the clock
set sinks [all_registers -clock $clock_port -edge_triggered -clock_pins]
set all [all_registers -edge_triggered -clock_pins]
puts "Clock insertion: [llength $sinks] clock pins on $clock_port, [llength $all] in the design"
set failed 0
if {[llength $sinks] == 0} {
  puts "Clock insertion: no clock pin is reached from $clock_port"
  set failed 1
}

# Flag registers that no clock reaches
# Spare flip-flops, named by SPARE_CELLS in their own level, stand off the tree with their clocks
# tied low. They are counted apart, and only while a tie cell drives their clock pin. The name is
# taken below the partition instance, since the partitions carry spares of their own.
set spare_patterns [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : ""}]
proc tied_spare {pin} {
  set name [lindex [split [get_full_name [get_cells -of_objects $pin]] /] end]
  set spare 0
  foreach pattern $::spare_patterns {
    if {[string match $pattern $name]} {
      set spare 1
    }
  }
  if {!$spare} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}
set unclocked 0
set spares 0
foreach pin $all {
  if {[llength [get_property $pin clocks]] == 0} {
    if {[tied_spare $pin]} {
      incr spares
      continue
    }
    if {$unclocked < 5} {
      puts "Clock insertion: [get_full_name $pin] is reached by no clock"
    }
    incr unclocked
  }
}
if {$spares} {
  puts "Clock insertion: $spares spare flip-flops have their clocks tied low and are left out"
}
if {$unclocked} {
  puts "Clock insertion: $unclocked clock pins are reached by no clock"
  set failed 1
}

# Name the part of the block that holds a pin
proc part_of {name} {
  foreach instance $::partition_instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return $::env(TOP)
}

# Measure each corner
set record [open $::env(REPORT_FILE) w]
puts $record "corner,pin,early_ns,late_ns"
foreach corner $corners {
  set late_max -1e9
  set late_min 1e9
  set middle_max -1e9
  set middle_min 1e9
  set parts [dict create]
  set missing 0
  set port_arrival [rising_arrival $corner [get_ports $clock_port]]
  if {[llength $port_arrival] != 2} {
    puts "Clock insertion: $corner, no arrival at the $clock_port pin"
    set failed 1
    continue
  }
  lassign $port_arrival port_early port_late
  foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [rising_arrival $corner $pin]
    if {[llength $arrival] != 2} {
      if {$missing < 5} {
        puts "Clock insertion: $corner, no rising arrival at $name"
      }
      incr missing
      continue
    }
    lassign $arrival early late
    set early [expr {$early - $port_early}]
    set late [expr {$late - $port_late}]
    set middle [expr {($early + $late) / 2.0}]
    puts $record [format "%s,%s,%.4f,%.4f" $corner $name $early $late]
    if {$late > $late_max} {
      set late_max $late
      set late_pin $name
    }
    if {$late < $late_min} {
      set late_min $late
    }
    if {$middle > $middle_max} {
      set middle_max $middle
      set latest_pin $name
    }
    if {$middle < $middle_min} {
      set middle_min $middle
      set earliest_pin $name
    }
    set part [part_of $name]
    if {![dict exists $parts $part]} {
      dict set parts $part [list 1e9 -1e9 0]
    }
    lassign [dict get $parts $part] low high count
    dict set parts $part [list [expr {min($low, $middle)}] [expr {max($high, $middle)}] [incr count]]
  }
  if {$missing} {
    puts "Clock insertion: $corner, $missing clock pins have no rising arrival"
    set failed 1
    continue
  }

  # Report the corner
  set skew [expr {$middle_max - $middle_min}]
  puts [format "Corner %s: insertion %.3f to %.3f ns late, %.3f ns at %s" $corner $late_min $late_max $late_max $late_pin]
  puts [format "Corner %s: skew %.3f ns, from %.3f at %s to %.3f at %s" $corner $skew \
    $middle_min $earliest_pin $middle_max $latest_pin]
  foreach part [lsort [dict keys $parts]] {
    lassign [dict get $parts $part] low high count
    puts [format "Corner %s:   %-12s %6d pins, arrival %.3f to %.3f ns" $corner $part $count $low $high]
  }
  if {$late_max > $insertion_limit} {
    puts [format "Corner %s: insertion %.3f ns exceeds the specification's %.1f ns" $corner $late_max $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "Corner %s: skew %.3f ns exceeds the specification's %.1f ns" $corner $skew $skew_limit]
    set failed 1
  }
}

close $record
puts "Clock insertion: every pin's arrival written to $::env(REPORT_FILE)"

if {$failed || $::flat_design_incomplete} {
  puts "CLOCK INSERTION FAIL"
  exit 1
}
puts "CLOCK INSERTION PASS"
