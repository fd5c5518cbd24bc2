# Port budgets of the partition instances

source [file join [file dirname [info script]] flat_design.tcl]

read_flat_design

# Read the mode's constraints behind the built tree
# The partition's constraints use names of their own at this level, mode among them, so the
# mode is set after them.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set mode $::env(MODE)
puts "Mode $mode: constraints from $::env(SDC_FILE)"

# Read the partition port groups of the mode
set groups [read_budgets $::env(BUDGETS_FILE) $mode]
puts "Mode $mode: [llength $groups] port groups from $::env(BUDGETS_FILE)"
set failed [expr {$::flat_design_incomplete || $::budget_table_incomplete}]
if {$partition_instances eq ""} {
  puts "Port budgets: no partition instance to check"
  set failed 1
}

# Count as the partition's own constraints do
# Its output delays are checked against its clock with these uncertainties, so a required time
# at the pin turns into a delay outside with the same period and uncertainties.
set clock_name clk
set period [get_property [get_clocks $clock_name] period]
set setup_uncertainty 0.4
set hold_uncertainty 0.05
puts "Mode $mode: $clock_name period $period ns, uncertainty $setup_uncertainty ns setup and $hold_uncertainty ns hold"

# Read a pin's times under each clock edge
# Each element is {clock edge rise_min rise_max fall_min fall_max}, with a time that no path
# sets left empty. A line that does not read is an error.
proc pin_times {command corner pin} {
  with_output_to_variable text [list $command -scene $corner -digits 6 $pin]
  set times {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      error "$command of [get_full_name $pin] at $corner gave a line that does not read: $line"
    }
    set values {}
    foreach value [list $rise_min $rise_max $fall_min $fall_max] {
      if {$value eq "---"} {
        set value ""
      } elseif {![string is double -strict $value]} {
        error "$command of [get_full_name $pin] at $corner gave a line that does not read: $line"
      }
      lappend values $value
    }
    lappend times [list $clock $edge {*}$values]
  }
  return $times
}

# Find the cell pins at a port's inside
# The timer gives a hierarchical pin the times of one cell pin of its net rather than of the
# boundary, so the port is read at the cells inside the instance: an input at the pins that it
# drives and an output at the pin that drives it. The top's wire up to the instance is then
# counted outside, as the budget counts it.
proc inside_pins {name direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# Tell whether the top connects nothing to an instance's pin
proc open_at_top {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  set name [get_full_name $pin]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne $name} {
      return 0
    }
  }
  expr {[llength [get_ports -quiet -of_objects $net]] == 0}
}

# Match every port of every instance to one group
# The clock port takes no budget. An input that no cell inside reads, or an output that the top
# leaves unconnected, is marked open, and needs no path even in a timed group.
set ports {}
foreach instance $partition_instances {
  set owner [dict create]
  foreach group $groups {
    lassign $group name direction patterns
    foreach pattern $patterns {
      set matched [get_pins -quiet $instance/$pattern]
      if {[llength $matched] == 0} {
        puts "Port budgets: $pattern of group $name matches no pin of $instance"
        set failed 1
      }
      foreach pin $matched {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        if {[dict exists $owner $port] && [dict get $owner $port] ne $name} {
          puts "Port budgets: $instance/$port is in both group [dict get $owner $port] and group $name"
          set failed 1
        }
        dict set owner $port $name
      }
    }
  }

  set count 0
  set open 0
  set unmatched 0
  set turned 0
  foreach pin [get_pins -quiet $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    set direction [get_property $pin direction]
    set inside [inside_pins $name $direction]
    set clocks [lsort -unique [concat {*}[lmap inner $inside { get_property $inner clocks }]]]
    if {[llength $clocks]} {
      if {[dict exists $owner $port]} {
        puts "Port budgets: $name carries a clock and takes no budget, but group [dict get $owner $port] names it"
        set failed 1
      }
      continue
    }
    if {![dict exists $owner $port]} {
      if {[incr unmatched] <= 5} {
        puts "Port budgets: $name is in no group of mode $mode"
      }
      continue
    }
    set group_name [dict get $owner $port]
    set group [lsearch -exact -inline -index 0 $groups $group_name]
    if {[lindex $group 1] ne $direction} {
      if {[incr turned] <= 5} {
        puts "Port budgets: $name is an $direction, but group $group_name holds [lindex $group 1]s"
      }
      continue
    }
    set is_open [expr {$direction eq "input" ? [llength $inside] == 0 : [open_at_top $pin]}]
    lappend ports [list $instance $port $group_name $direction $inside $is_open]
    incr count
    incr open $is_open
  }
  if {$unmatched} {
    puts "Port budgets: $unmatched ports of $instance are in no group of mode $mode"
    set failed 1
  }
  if {$turned} {
    puts "Port budgets: $turned ports of $instance point the other way from their group"
    set failed 1
  }
  puts "Port budgets: $instance, $count ports in [llength $groups] groups, $open of them open"
  if {$open} {
    puts "Port budgets: $instance open: [join [lmap entry [lsearch -exact -all -inline -index 5 [lsearch -exact -all -inline -index 0 $ports $instance] 1] { lindex $entry 1 }]]"
  }
}

# Find the mean clock arrival at each instance's flops
# Macros and clock gates are no sinks of the tree and are left out, as in the constraints.
set sinks [dict create]
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance ni $partition_instances} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $out clocks]]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict lappend sinks $instance $pin
  }
}
set means [dict create]
foreach corner $corners {
  foreach instance $partition_instances {
    set total 0.0
    set count 0
    set missing 0
    if {[dict exists $sinks $instance]} {
      foreach pin [dict get $sinks $instance] {
        set rising [lsearch -exact -inline -index 0 [lsearch -exact -all -inline -index 1 [pin_times report_arrival $corner $pin] ^] $clock_name]
        lassign $rising clock edge early late
        if {$early eq "" || $late eq ""} {
          incr missing
          continue
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
      }
    }
    if {$missing} {
      puts "Port budgets: corner $corner, $missing clock pins of $instance have no rising $clock_name arrival"
      set failed 1
    }
    if {$count == 0} {
      puts "Port budgets: corner $corner, no flop of $instance has a $clock_name arrival, so it has no mean"
      set failed 1
      continue
    }
    dict set means $corner $instance [expr {$total / $count}]
    puts [format "Port budgets: corner %s, %s mean clock arrival %.3f ns over %d flops" $corner $instance \
      [dict get $means $corner $instance] $count]
  }
}

# Read a port's inside pins at one corner
# Returns {latest earliest others}: for an input its latest and earliest arrivals, for an output
# its setup and hold required times, each over rise and fall, and the other clock edges that
# time it. Only a transition that both arrives and is required counts, so an arrival on a cut
# path counts for nothing.
proc port_times {corner direction inside} {
  set latest ""
  set earliest ""
  set others {}
  foreach pin $inside {
    set arrivals [dict create]
    foreach times [pin_times report_arrival $corner $pin] {
      dict set arrivals [lrange $times 0 1] [lrange $times 2 end]
    }
    foreach times [pin_times report_required $corner $pin] {
      set key [lrange $times 0 1]
      set required [lrange $times 2 end]
      set arrival [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {{} {} {} {}}}]
      foreach index {0 1 2 3} {
        set at [lindex $arrival $index]
        set needed [lindex $required $index]
        if {$at eq "" || $needed eq ""} {
          continue
        }
        if {$key ne [list $::clock_name ^]} {
          lappend others [join $key " "]
          continue
        }
        set value [expr {$direction eq "input" ? $at : $needed}]
        if {$index % 2} {
          if {$latest eq "" || ($direction eq "input" ? $value > $latest : $value < $latest)} {
            set latest $value
          }
        } elseif {$earliest eq "" || ($direction eq "input" ? $value < $earliest : $value > $earliest)} {
          set earliest $value
        }
      }
    }
  }
  list $latest $earliest [lsort -unique $others]
}

# Check every port at every corner
# A timed group's port needs a path on both sides, unless it is open, and no path may reach a
# port of a group that the table says none reaches. The margin is how far the budget is on the
# safe side of what is seen.
set readings {}
foreach corner $corners {
  foreach instance $partition_instances {
    if {![dict exists $means $corner $instance]} {
      continue
    }
    set mean [dict get $means $corner $instance]
    set misses 0
    set read 0
    foreach entry [lsearch -exact -all -inline -index 0 $ports $instance] {
      lassign $entry instance port name direction inside is_open
      lassign [lsearch -exact -inline -index 0 $groups $name] name direction patterns max_ns min_ns paths
      if {[catch {port_times $corner $direction $inside} times]} {
        puts "Port budgets: $times"
        set failed 1
        continue
      }
      lassign $times latest earliest others
      if {[llength $others]} {
        puts "Port budgets: $instance/$port at $corner is timed from $others, which its budget does not count from"
        set failed 1
      }
      incr read
      foreach side {max min} time [list $latest $earliest] {
        if {$time eq ""} {
          set seen ""
          set margin ""
          set found [expr {$is_open ? "open" : "none"}]
        } else {
          switch $direction,$side {
            input,max { set seen [expr {$time - $mean}] }
            input,min { set seen [expr {$time - $mean}] }
            output,max { set seen [expr {$period + $mean - $setup_uncertainty - $time}] }
            output,min { set seen [expr {$mean + $hold_uncertainty - $time}] }
          }
          set margin [expr {$side eq "max" ? $max_ns - $seen : $seen - $min_ns}]
          set found timed
        }
        set budget [expr {$side eq "max" ? $max_ns : $min_ns}]
        if {$paths eq "timed"} {
          set pass [expr {$found eq "open" || ($found eq "timed" && $margin >= 0)}]
        } else {
          set pass [expr {$found ne "timed"}]
        }
        if {!$pass} {
          incr misses
        }
        lappend readings [list $corner $instance $port $name $direction $side $seen $budget $margin $found $pass]
      }
    }
    puts "Port budgets: mode $mode, corner $corner, $instance: $read ports read, $misses readings fail"
  }
}

proc shown {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

# Write every reading
set record [open $::env(PORT_REPORT_FILE) w]
puts $record "mode,corner,instance,port,group,direction,side,seen_ns,budget_ns,margin_ns,paths,result"
foreach reading $readings {
  lassign $reading corner instance port name direction side seen budget margin found pass
  puts $record [join [list $mode $corner $instance $port $name $direction $side [shown $seen] $budget [shown $margin] \
    $found [expr {$pass ? "pass" : "fail"}]] ,]
}
close $record
puts "Port budgets: [llength $readings] readings written to $::env(PORT_REPORT_FILE)"

# Report each failing group, side, corner and instance
foreach group $groups {
  lassign $group name direction patterns max_ns min_ns paths
  foreach side {max min} {
    foreach corner $corners {
      foreach instance $partition_instances {
        set chosen [lsearch -exact -all -inline -index 3 [lsearch -exact -all -inline -index 1 \
          [lsearch -exact -all -inline -index 0 $readings $corner] $instance] $name]
        set chosen [lsearch -exact -all -inline -index 5 $chosen $side]
        set failing [lsearch -exact -all -inline -index 10 $chosen 0]
        if {![llength $failing]} {
          continue
        }
        set timed [lsearch -exact -all -inline -index 9 $failing timed]
        set unreached [expr {[llength $failing] - [llength $timed]}]
        if {$paths eq "none"} {
          puts "Port budgets: FAIL $mode $name $direction $side, corner $corner, $instance:\
            a path reaches [llength $failing] of [llength $chosen] pins that the table says none reaches"
          continue
        }
        if {$unreached} {
          puts "Port budgets: FAIL $mode $name $direction $side, corner $corner, $instance:\
            no path reaches $unreached of [llength $chosen] pins"
        }
        if {[llength $timed]} {
          set worst [lindex [lsort -real -index 8 $timed] 0]
          puts [format "Port budgets: FAIL %s %s %s %s, corner %s, %s: %d of %d pins over budget, worst margin %.3f ns at %s" \
            $mode $name $direction $side $corner $instance [llength $timed] [llength $chosen] [lindex $worst 8] [lindex $worst 2]]
        }
      }
    }
  }
}

# Summarize each group and side
# The worst reading is the one of least margin over every instance and corner.
set summary [open $::env(SUMMARY_FILE) w]
puts $summary [join [concat {mode group direction side paths budget_ns seen_ns worst_instance worst_port worst_corner margin_ns} \
  [lmap corner $corners { string cat margin_ $corner _ns }] {timed_pins untimed_pins open_pins result}] ,]
puts ""
puts "Port budgets of mode $mode (ns), worst over instances and corners"
set layout "%-12s %-9s %-4s %-5s %7s %7s %7s  %-28s %-5s[string repeat { %7s} [llength $corners]] %6s %6s %4s  %s"
puts [format $layout group direction side paths budget seen margin "worst at" corner {*}$corners timed none open result]
foreach group $groups {
  lassign $group name direction patterns max_ns min_ns paths
  foreach side {max min} {
    set chosen [lsearch -exact -all -inline -index 5 [lsearch -exact -all -inline -index 3 $readings $name] $side]
    set timed [lsearch -exact -all -inline -index 9 $chosen timed]
    set worst [lindex [lsort -real -index 8 $timed] 0]
    lassign $worst corner instance port - - - seen budget margin
    set budget [expr {$side eq "max" ? $max_ns : $min_ns}]
    set corner_margins {}
    foreach each $corners {
      lappend corner_margins [shown [lindex [lsort -real -index 8 [lsearch -exact -all -inline -index 0 $timed $each]] 0 8]]
    }

    # Count pins by what reaches them at every corner
    set states [dict create]
    foreach reading $chosen {
      dict lappend states [lindex $reading 1]/[lindex $reading 2] [lindex $reading 9]
    }
    set timed_pins 0
    set untimed_pins 0
    set open_pins 0
    dict for {pin found} $states {
      if {[lsort -unique $found] eq "timed"} {
        incr timed_pins
      } elseif {"open" in $found} {
        incr open_pins
      } else {
        incr untimed_pins
      }
    }
    set result [expr {[llength [lsearch -exact -all -inline -index 10 $chosen 0]] || ![llength $chosen] ? "fail" : "pass"}]
    if {$result eq "fail"} {
      set failed 1
    }
    puts $summary [join [concat [list $mode $name $direction $side $paths $budget [shown $seen] $instance $port $corner \
      [shown $margin]] $corner_margins [list $timed_pins $untimed_pins $open_pins $result]] ,]
    puts [format $layout $name $direction $side $paths $budget [shown $seen] [shown $margin] \
      [expr {$worst eq "" ? "-" : "$instance/$port"}] [expr {$worst eq "" ? "-" : $corner}] \
      {*}$corner_margins $timed_pins $untimed_pins $open_pins [string toupper $result]]
  }
}
close $summary
puts ""
puts "Port budgets: summary written to $::env(SUMMARY_FILE)"

if {$failed} {
  puts "PORT BUDGETS FAIL"
  exit 1
}
puts "PORT BUDGETS PASS"
