# Scan chains traced through the netlist

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach netlist $::env(NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(TOP)
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc is_repeater {inst} {
  regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_} [[$inst getMaster] getName]
}

# A bufinv is a buffered inverter, which repair puts on shift paths too
proc is_inverter {inst} {
  regexp {__(inv|clkinv|bufinv)_} [[$inst getMaster] getName]
}

# Flop behind a scan select
# A flop without a scan input, stitched by a later ECO, takes its shift data through a mux2
# in front of its D pin, the chain on A1. Returns that flop, or nothing.
proc scan_select {iterm} {
  set inst [$iterm getInst]
  if {![string match *__mux2_* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A1"} {
    return ""
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return ""
  }
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
      return [$load getInst]
    }
  }
  return ""
}

# Find the shift inputs and scan outputs that a net reaches through repeaters
# Each is returned as {kind object inversions}, kind being flop or port.
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst $inversions]
      } elseif {[scan_select $iterm] ne ""} {
        lappend loads [list flop [scan_select $iterm] $inversions]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
          }
        }
      }
    }
  }
  return $loads
}

# Trace every chain from its scan input
set failed 0
set on_chain {}
set traced {}
set lengths [open $::env(OUT_FILE) w]
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> port]} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set flops {}
  set inversions 0
  set end "an open shift path"
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] shift loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object parity
    incr inversions $parity
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $on_chain $object]} {
      set end "a loop back to [plain_name $object]"
      break
    }
    dict set on_chain $object $port
    lappend flops [plain_name $object]
    set net [[$object findITerm Q] getNet]
  }
  dict set traced $port $flops
  puts $lengths "$port [llength $flops]"
  if {$end ne "scan_out\[$port\]" || $inversions % 2} {
    puts "Scan chains: scan_in\[$port\] FAIL, [llength $flops] flops, then $end[expr {$inversions % 2 ? ", inverted" : ""}]"
    set failed 1
  } else {
    puts "Scan chains: scan_in\[$port\] [llength $flops] flops to $end"
  }
}
close $lengths

# Check that every scan flop is on a chain
set missing 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $on_chain $inst]} {
    if {$missing < 5} {
      puts "Scan chains: [plain_name $inst] is on no chain"
    }
    incr missing
  }
}
if {$missing} {
  puts "Scan chains: $missing scan flops are on no chain"
  set failed 1
}
puts "Scan chains: [dict size $on_chain] flops on [dict size $traced] chains, lengths written to $::env(OUT_FILE)"

# Compare each chain with the order that the stitch wrote
# The partition's report serves every instance of it, whose chains follow one another
# from the lowest scan port.
proc read_report {file} {
  set stream [open $file]
  set lines [split [string trim [string map {\\ {}} [read $stream]]] \n]
  close $stream
  return $lines
}

set reports {}
if {[info exists ::env(PARTITION_REPORT)] && $::env(PARTITION_REPORT) ne ""} {
  set count [llength [read_report $::env(PARTITION_REPORT)]]
  set offset 0
  foreach instance $::env(PARTITION_INSTANCES) {
    lappend reports [list $::env(PARTITION_REPORT) $offset $instance/]
    incr offset $count
  }
}
lappend reports [list $::env(LEVEL_REPORT) 0 ""]

foreach entry $reports {
  lassign $entry file offset prefix
  if {![file readable $file]} {
    puts "Scan chains: no stitch report $file"
    set failed 1
    continue
  }
  set differ 0
  foreach words [read_report $file] {
    regexp {^scan_in\[(\d+)\]$} [lindex $words 0] -> index
    set port [expr {$index + $offset}]
    set expected [lmap name [lrange $words 1 end-1] { string cat $prefix $name }]
    if {![dict exists $traced $port]} {
      puts "Scan chains: $file names scan_in\[$index\], which the netlist lacks as scan_in\[$port\]"
      set differ 1
      continue
    }
    set found [dict get $traced $port]
    if {$found ne $expected} {
      for {set i 0} {$i < max([llength $found], [llength $expected])} {incr i} {
        if {[lindex $found $i] ne [lindex $expected $i]} {
          break
        }
      }
      puts "Scan chains: scan_in\[$port\] differs from $file at flop [expr {$i + 1}]: [lindex $found $i] in the netlist, [lindex $expected $i] in the report"
      set differ 1
    }
  }
  if {$differ} {
    set failed 1
  } else {
    puts "Scan chains: order agrees with $file[expr {$prefix eq "" ? "" : " at $prefix"}]"
  }
}

if {$failed} {
  puts "SCAN CHAINS FAIL"
  exit 1
}
puts "SCAN CHAINS PASS"
