# Flat timing across both levels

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

# Place each partition, or the level itself when it is the partition
# A partition instance's ports are its hierarchical pins, and the level's own ports
# stand in for them when the partition is timed alone.
if {$partition_instances eq ""} {
  set places [list $::env(TOP)]
} else {
  set places $partition_instances
}

proc port_pins {place patterns} {
  if {$place eq $::env(TOP)} {
    return [get_ports -quiet $patterns]
  }
  get_pins -quiet [lmap pattern $patterns { string cat $place / $pattern }]
}

proc place_registers {place} {
  if {$place eq $::env(TOP)} {
    return [all_registers -cells]
  }
  set inside {}
  foreach cell [all_registers -cells] {
    if {[string match $place/* [get_full_name $cell]]} {
      lappend inside $cell
    }
  }
  return $inside
}

# Find the worst slack of the selected paths, empty when none is timed
proc worst {corner side args} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc lesser {a b} {
  if {$a eq ""} {
    return $b
  }
  if {$b eq "" || $a < $b} {
    return $a
  }
  return $b
}

proc shown {slack} {
  if {$slack eq ""} {
    return -
  }
  format %.3f $slack
}

# Read the figures of one path from its full report
# The data path runs from the launching clock pin, or from the input port after its external
# delay, to the endpoint. Each of its lines is a stage: the launching cell from its clock pin,
# each cell with the wire into it, and last the wire into the endpoint. A line that does not
# read is an error.
proc path_figures {text} {
  set figures [dict create group "" check "" launch_edge - launch_edge_ns 0.0 input_delay_ns "" \
    capture_edge - capture_edge_ns 0.0 output_delay_ns "" check_time_ns "" uncertainty_ns 0.0 crpr_ns 0.0]
  set part header
  set start_name ""
  set lines {}
  set clock_time 0.0
  set input_at ""
  foreach line [split $text \n] {
    set line [string trim $line]
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [regexp {^-+$} $line] || [lindex $words end] eq "Description"
        || [lindex $words 0] eq "Corner:"} {
      continue
    }

    # Read the header
    if {$part eq "header"} {
      if {[lindex $words 0] eq "Startpoint:"} {
        set start_name [lindex $words 1]
      } elseif {[string match "Path Group: *" $line]} {
        dict set figures group [string range $line 12 end]
      } elseif {$line in {{Path Type: max} {Path Type: min}}} {
        dict set figures check [expr {[lindex $words 2] eq "max" ? "setup" : "hold"}]
        set part launch
      } elseif {[lindex $words 0] ne "Endpoint:" && ![string match "(*" [lindex $words 0]]} {
        error "unexpected line in a path's header: $line"
      }
      continue
    }

    # Split the leading numbers from the description
    set numbers {}
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
      lappend numbers [lindex $words 0]
      set words [lrange $words 1 end]
    }
    set edge ""
    if {[lindex $words 0] in {^ v}} {
      set edge [lindex $words 0]
      set words [lrange $words 1 end]
    }
    set delay [lindex $numbers end-1]
    set time [lindex $numbers end]
    set event [join $words]

    # Keep a pin with its delay and time
    if {$edge ne "" && [llength $numbers] >= 2 && ([llength $words] == 1
        || ([llength $words] == 2 && [regexp {^\((\S+)\)$} [lindex $words 1] -> cell]))} {
      if {[llength $words] == 1} {
        set cell ""
      }
      if {$part eq "launch"} {
        lappend lines [list $delay $time [lindex $words 0] $cell]
      } elseif {$part eq "capture"} {
        set clock_time $time
      }
      continue
    }

    # Read the clock edges, the external delays and the check
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $event -> transition] && $part ne "summary"} {
      dict set figures ${part}_edge $transition
      dict set figures ${part}_edge_ns $time
      set clock_time $time
    } elseif {$event in {max_delay min_delay} && $part eq "capture"} {
      dict set figures check [string map {_ " "} $event]
      dict set figures capture_edge_ns $time
      set clock_time $time
    } elseif {$event in {{clock source latency} {clock network delay (propagated)} {clock network delay (ideal)}}} {
      set clock_time $time
    } elseif {$event eq "input external delay" && $part eq "launch"} {
      dict set figures input_delay_ns $delay
      set input_at [llength $lines]
      set launch_clock [expr {$time - $delay}]
    } elseif {$event eq "output external delay" && $part eq "capture"} {
      dict set figures output_delay_ns $delay
    } elseif {$event eq "clock uncertainty" && $part eq "capture"} {
      dict set figures uncertainty_ns $delay
    } elseif {$event eq "clock reconvergence pessimism" && $part eq "capture"} {
      dict set figures crpr_ns $delay
    } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $event -> check] && $part eq "capture"} {
      if {![string match "* delay" [dict get $figures check]]} {
        dict set figures check $check
      }
      dict set figures check_time_ns $delay
    } elseif {$event eq "data arrival time" && $part eq "launch"} {
      dict set figures data_arrival_ns $time
      set part capture
      set clock_time 0.0
    } elseif {$event eq "data required time" && $part eq "capture"} {
      dict set figures data_required_ns $time
      dict set figures capture_latency_ns [format %.4f [expr {$clock_time - [dict get $figures capture_edge_ns]}]]
      set part summary
    } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $event] && $part eq "summary"} {
      dict set figures slack_ns $time
      set part done
    } elseif {$part ne "summary" || $event ni {{data required time} {data arrival time}}} {
      error "unexpected line in a path: $line"
    }
  }
  if {$part ne "done"} {
    error "the path's report ends early"
  }

  # Find where the data path starts
  # A register starts at the pin after its clock pin, an input port after its external delay.
  if {$input_at ne ""} {
    set first $input_at
  } else {
    set first ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set pin [lindex $lines $index 2]
      if {[string range $pin 0 [expr {[string last / $pin] - 1}]] eq $start_name} {
        set first $index
        break
      }
    }
    if {$first eq "" || $first + 1 >= [llength $lines]} {
      error "no pin of startpoint $start_name in the path"
    }
    set launch_clock [lindex $lines $first 1]
    incr first
  }
  set data [lrange $lines $first end]
  if {[llength $data] == 0} {
    error "the path has no data pin"
  }

  # Sum the data path
  set largest [lindex $data 0]
  set stages 0
  foreach item [lrange $data 0 end-1] {
    if {[lindex $item 3] ne "in"} {
      incr stages
    }
  }
  foreach item $data {
    if {[lindex $item 0] > [lindex $largest 0]} {
      set largest $item
    }
  }
  set arrival [dict get $figures data_arrival_ns]
  if {abs($arrival - [lindex $data end 1]) > 0.0002} {
    error "data arrival $arrival differs from the endpoint's time [lindex $data end 1]"
  }
  set input_delay [dict get $figures input_delay_ns]
  dict set figures startpoint [lindex $data 0 2]
  dict set figures start_cell [lindex $data 0 3]
  dict set figures endpoint [lindex $data end 2]
  dict set figures end_cell [lindex $data end 3]
  dict set figures launch_latency_ns [format %.4f [expr {$launch_clock - [dict get $figures launch_edge_ns]}]]
  dict set figures data_path_ns [format %.4f [expr {$arrival - $launch_clock - ($input_delay eq "" ? 0 : $input_delay)}]]
  dict set figures stages $stages
  dict set figures largest_stage_ns [lindex $largest 0]
  dict set figures largest_stage_pin [lindex $largest 2]
  dict set figures largest_stage_cell [lindex $largest 3]
  return $figures
}

# Open the record of the run
set record [open $::env(REPORT_FILE) w]
puts $record "mode,corner,instance,paths,setup_ns,hold_ns,budget_max_ns,budget_min_ns"
set failed [expr {$::flat_design_incomplete || $::budget_table_incomplete}]

foreach corner $corners {
  # Report the whole design
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  puts [format "Mode %s, corner %s: worst setup %.3f ns, worst hold %.3f ns" $mode $corner $setup $hold]
  puts $record "$mode,$corner,all,all,[shown $setup],[shown $hold],,"
  if {$setup < 0 || $hold < 0} {
    set failed 1
    report_checks -path_delay min_max -scenes $corner -format full_clock_expanded -digits 3
  }

  foreach place $places {
    # Time each port group at this place
    set into_setup ""
    set into_hold ""
    set out_setup ""
    set out_hold ""
    foreach group $groups {
      lassign $group name direction patterns max_ns min_ns
      set pins [port_pins $place $patterns]
      if {[llength $pins] == 0} {
        puts "Mode $mode, corner $corner: $place has no pin of group $name ($patterns)"
        set failed 1
        continue
      }
      set setup [worst $corner max -through $pins]
      set hold [worst $corner min -through $pins]
      if {$direction eq "input"} {
        set into_setup [lesser $into_setup $setup]
        set into_hold [lesser $into_hold $hold]
      } else {
        set out_setup [lesser $out_setup $setup]
        set out_hold [lesser $out_hold $hold]
      }
      puts [format "Mode %s, corner %s: %-12s %-10s %-6s budget %s/%s ns, setup %s, hold %s" $mode $corner \
        $place $name $direction $max_ns $min_ns [shown $setup] [shown $hold]]
      puts $record "$mode,$corner,$place,$name,[shown $setup],[shown $hold],$max_ns,$min_ns"
    }

    # Time the paths that stay inside it
    set registers [place_registers $place]
    set inside_setup [worst $corner max -from $registers -to $registers]
    set inside_hold [worst $corner min -from $registers -to $registers]
    foreach {paths setup hold} [list into $into_setup $into_hold out_of $out_setup $out_hold \
      inside $inside_setup $inside_hold] {
      puts [format "Mode %s, corner %s: %-12s %-10s setup %s, hold %s" $mode $corner $place $paths \
        [shown $setup] [shown $hold]]
      puts $record "$mode,$corner,$place,$paths,[shown $setup],[shown $hold],,"
    }
  }
}
close $record
puts "Flat timing: record written to $::env(REPORT_FILE)"

# Record the worst paths of the whole design
# The five worst setup paths at slow and hold paths at fast, one per endpoint, go to PATHS_FILE
# with the figures that tell what limits each, and their full reports to a file beside it.
set paths_record [open $::env(PATHS_FILE) w]
set paths_report [open [file rootname $::env(PATHS_FILE)].rpt w]
set path_columns {mode corner side rank group check startpoint start_cell endpoint end_cell slack_ns
  launch_edge launch_edge_ns launch_latency_ns input_delay_ns data_path_ns stages largest_stage_pin
  largest_stage_cell largest_stage_ns capture_edge capture_edge_ns capture_latency_ns output_delay_ns
  check_time_ns uncertainty_ns crpr_ns data_arrival_ns data_required_ns}
puts $paths_record [join $path_columns ,]
foreach {side corner} {max slow min fast} {
  if {$corner ni $corners} {
    puts "Mode $mode: no corner $corner for the worst $side paths"
    set failed 1
    continue
  }
  set ends {}
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 5 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] $end]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 4]
  puts "Mode $mode, corner $corner: [llength $ends] $side paths to record"

  set rank 0
  foreach item $ends {
    lassign $item slack end
    incr rank
    set start [get_property $end startpoint]
    set through [expr {[get_property $start is_port] ? "-from" : "-through"}]
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner $through $start \
      -to [get_property $end endpoint] -format full_clock_expanded -digits 4]
    puts $paths_report $text
    if {[catch {path_figures $text} figures]} {
      puts "Mode $mode, corner $corner: $side path $rank from [get_full_name $start] does not read: $figures"
      set failed 1
      continue
    }
    if {abs([dict get $figures slack_ns] - $slack) > 0.0002} {
      puts "Mode $mode, corner $corner: $side path $rank reports slack [dict get $figures slack_ns], not $slack"
      set failed 1
    }
    dict set figures mode $mode
    dict set figures corner $corner
    dict set figures side $side
    dict set figures rank $rank
    set row [lmap column $path_columns { dict get $figures $column }]
    if {[string first , [join $row]] >= 0} {
      puts "Mode $mode, corner $corner: $side path $rank holds a comma: $row"
      set failed 1
    }
    puts $paths_record [join $row ,]
    puts [format "Mode %s, corner %s: %s path %d slack %.3f ns, %s to %s" $mode $corner $side $rank $slack \
      [dict get $figures startpoint] [dict get $figures endpoint]]
  }
}
close $paths_record
close $paths_report
puts "Flat timing: worst paths written to $::env(PATHS_FILE)"

if {$failed} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
