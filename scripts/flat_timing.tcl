# Flat timing across both levels

source [file join [file dirname [info script]] flat_design.tcl]

read_flat_design

# Read the mode's constraints behind the built tree
set mode $::env(MODE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "Mode $mode: constraints from $::env(SDC_FILE)"

# Read the partition port groups
set groups {}
set file [open $::env(BUDGETS_FILE)]
gets $file
while {[gets $file line] > 0} {
  lassign [split $line ,] group direction patterns max_ns min_ns
  lappend groups [list $group $direction $patterns $max_ns $min_ns]
}
close $file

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

# Read the rising clock arrival at a pin, midway between early and late
proc clock_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Find the mean clock arrival at a place's flops, as the port budgets count from it
# Clock gates and SRAMs are no sinks of the tree and are left out, as in the constraints.
proc mean_arrival {corner place} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$place ne $::env(TOP) && ![string match $place/* $name]} {
      continue
    }
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set arrival [clock_arrival $corner $pin]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  expr {$total / $count}
}

# Find the worst path through a group's pins and its time at the place's edge
# An input's edge time is the arrival at the first pin inside the place, and an output's
# the required time at the last pin inside it. Empty when no path is timed.
proc edge_time {corner side place direction pins} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 -through $pins]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst ne "" && $slack >= [get_property $worst slack]} {
      continue
    }
    set worst $end
  }
  if {$worst eq ""} {
    return ""
  }
  set slack [get_property $worst slack]
  set inside ""
  foreach point [get_property $worst points] {
    set name [get_full_name [get_property $point pin]]
    set in_place [expr {$place eq $::env(TOP) || [string match $place/* $name]}]
    if {$direction eq "input" && $in_place} {
      return [get_property $point arrival]
    }
    if {$direction eq "output" && $in_place} {
      set inside $point
    }
  }
  if {$inside eq ""} {
    return ""
  }
  set arrival [get_property $inside arrival]
  expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}
}

# Open the record of the run
set record [open $::env(REPORT_FILE) w]
puts $record "mode,corner,instance,paths,setup_ns,hold_ns,budget_max_ns,budget_min_ns"
set failed $::flat_design_incomplete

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

# Derive the budgets that the flat design shows
# Each group's time at the partition's edge is counted from the mean clock arrival at that
# instance's flops, as the budgets are. Setup comes from the slow corner and hold from the
# fast one, and the margin is how far the budget is on the safe side of what is seen.
if {[info exists ::env(BUDGET_REPORT_FILE)] && $partition_instances ne ""} {
  set period [get_property [get_clocks clk] period]
  set setup_uncertainty 0.4
  set hold_uncertainty 0.05
  set derived [open $::env(BUDGET_REPORT_FILE) w]
  puts $derived "mode,corner,instance,group,direction,side,mean_arrival_ns,edge_ns,seen_ns,budget_ns,margin_ns"
  foreach {corner side} [list [lindex $corners 0] max [lindex $corners end] min] {
    foreach place $places {
      set mean [mean_arrival $corner $place]
      if {$mean eq ""} {
        puts "Mode $mode, corner $corner: no clock arrival at the flops of $place"
        set failed 1
        continue
      }
      foreach group $groups {
        lassign $group name direction patterns max_ns min_ns
        set edge [edge_time $corner $side $place $direction [port_pins $place $patterns]]
        if {$edge eq ""} {
          puts $derived "$mode,$corner,$place,$name,$direction,$side,[format %.3f $mean],-,-,,"
          continue
        }
        switch $direction,$side {
          input,max { set seen [expr {$edge - $mean}]; set budget $max_ns; set margin [expr {$max_ns - $seen}] }
          input,min { set seen [expr {$edge - $mean}]; set budget $min_ns; set margin [expr {$seen - $min_ns}] }
          output,max { set seen [expr {$period + $mean - $setup_uncertainty - $edge}]; set budget $max_ns; set margin [expr {$max_ns - $seen}] }
          output,min { set seen [expr {$mean + $hold_uncertainty - $edge}]; set budget $min_ns; set margin [expr {$seen - $min_ns}] }
        }
        puts [format "Mode %s, corner %s: %-12s %-10s %s %s seen %.3f ns against a budget of %s ns, margin %.3f" \
          $mode $corner $place $name $direction $side $seen $budget $margin]
        puts $derived [format "%s,%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%s,%.3f" $mode $corner $place $name $direction $side \
          $mean $edge $seen $budget $margin]
      }
    }
  }
  close $derived
  puts "Flat timing: budgets seen written to $::env(BUDGET_REPORT_FILE)"
}

if {$failed} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
