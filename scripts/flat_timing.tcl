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

if {$failed} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
