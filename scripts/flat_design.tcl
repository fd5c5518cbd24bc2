# Flat design of both levels

# Read the netlists, libraries and parasitics of every corner
# A level's parasitics come from SPEF_<corner>, and each partition instance takes
# PARTITION_SPEF_<corner> at its own path. A missing file leaves the run incomplete, which
# the calling check reports as a failure after its figures.
proc read_flat_design {} {
  global corners partition_instances flat_design_incomplete
  set corners $::env(CORNERS)
  set partition_instances [env_or_empty PARTITION_INSTANCES]
  set flat_design_incomplete 0

  # Read each corner's libraries
  # The SRAMs have a typical view alone, which every corner reads again under its name.
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIB_FILES_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  foreach netlist $::env(NETLIST_FILES) {
    read_verilog $netlist
  }
  link_design $::env(TOP)
  puts "Design: $::env(TOP), [llength [get_cells -hierarchical *]] instances, partitions: [expr {$partition_instances eq "" ? "none" : $partition_instances}]"

  # Annotate each corner
  foreach corner $corners {
    set files [list $::env(TOP) [env_or_empty SPEF_$corner]]
    foreach instance $partition_instances {
      lappend files $instance [env_or_empty PARTITION_SPEF_$corner]
    }
    foreach {part file} $files {
      if {$file eq "" || ![file readable $file]} {
        puts "Parasitics: $corner, none for $part ([expr {$file eq "" ? "not given" : "no file $file"}])"
        set flat_design_incomplete 1
        continue
      }
      if {$part eq $::env(TOP)} {
        read_spef -corner $corner $file
      } else {
        read_spef -corner $corner -path $part $file
      }
      puts "Parasitics: $corner, $part from $file"
    }
  }
  report_parasitic_annotation
}

proc env_or_empty {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Read the port groups of one mode from the partition's budget table
# Each group is {name direction patterns max_ns min_ns paths reason}. A missing file, a
# header or line that does not read, or a group named twice in the mode sets
# budget_table_incomplete, which the calling check reports as a failure.
proc read_budgets {file mode} {
  global budget_table_incomplete
  set budget_table_incomplete 0
  if {![file readable $file]} {
    puts "Budgets: no file $file"
    set budget_table_incomplete 1
    return {}
  }
  set table [open $file]
  set header [gets $table]
  if {$header ne "mode,group,direction,ports,max_ns,min_ns,paths,reason"} {
    puts "Budgets: unexpected header in $file: $header"
    set budget_table_incomplete 1
  }
  set groups {}
  set names {}
  set line_number 1
  while {[gets $table line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    lassign $fields row_mode name direction patterns max_ns min_ns paths reason
    if {[llength $fields] != 8 || $row_mode ni {func shift} || $name eq "" || $direction ni {input output}
        || [llength $patterns] == 0 || ![string is double -strict $max_ns] || ![string is double -strict $min_ns]
        || $paths ni {timed none} || ($paths eq "none" && $reason eq "")} {
      puts "Budgets: line $line_number of $file cannot be read: $line"
      set budget_table_incomplete 1
      continue
    }
    if {$row_mode ne $mode} {
      continue
    }
    if {$name in $names} {
      puts "Budgets: group $name appears twice in mode $mode of $file"
      set budget_table_incomplete 1
      continue
    }
    lappend names $name
    lappend groups [list $name $direction $patterns $max_ns $min_ns $paths $reason]
  }
  close $table
  if {[llength $groups] == 0} {
    puts "Budgets: no group of mode $mode in $file"
    set budget_table_incomplete 1
  }
  return $groups
}
