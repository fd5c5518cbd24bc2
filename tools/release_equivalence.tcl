# Release 2.0 against release 1.2, step by step

package require json
fconfigure stdout -buffering line

set project $::env(PROJECT_DIR)
set work [exec realpath -m $::env(RELEASE_EQUIVALENCE_DIR)]
set sources_1_2 $::env(RELEASE_1_2_RTL)
set patches $project/tests/cases/equivalence
set synth_exe $::env(SYNTH_EXE)
set equiv_exe $::env(EQUIV_EXE)
set threads 4

# Levels
# The top reads the partition as a black box whose ports come from the partition's own RTL, so
# that no partition layout is needed. Its sources contain no more than that one file of it.
set slow_libs [list $::env(KIT_SLOW_LIB)]
set top_libs [concat $slow_libs $::env(SRAM_LIBS)]
set levels [dict create \
  partition [dict create top seg_finder libs $slow_libs sdc $project/constraints/seg_finder/func.sdc \
    files {pkg/tf_pkg.sv lib/clock_gate.sv seg_finder/*.sv} boxes {} \
    keys {{clock: [clk]} {constants: {scan_en: 0}} {control_rule: on}}] \
  top [dict create top oshakati_tf libs $top_libs sdc $project/constraints/oshakati_tf/func.sdc \
    files {pkg/tf_pkg.sv lib/*.sv top/*.sv seg_finder/seg_finder.sv} boxes seg_finder \
    keys {{clock: [clk, ctl_clk]} {constants: {scan_en: 0}} {control_rule: off}}] \
  zone_image [dict create top zone_image libs $top_libs sdc $patches/zone_image.sdc \
    files {pkg/tf_pkg.sv lib/*.sv top/zone_image.sv} boxes {} \
    keys {{clock: [clk]} {constants: {scan_en: 0}}}]]

# Source trees
# Each intermediate tree is the tree named first with the patches applied in order.
set trees {
  release_1_2 {}
  release_2_0 {}
  partition_clock_gates {release_1_2 partition_clock_gates.patch}
  partition_pattern_match {partition_clock_gates partition_pattern_match.patch}
  top_zone_image {release_1_2 top_zone_image.patch}
  top_rewrites {top_zone_image top_rewrites.patch}
  top_gates_open {release_2_0 top_gates_open.patch}
}

# Steps of the record, partition first
# expect is proved, differs (count and the registers of the group) or open (the reason that
# the checker must give and the registers that it must find without partner). budget is the
# job's wall time in seconds.
set steps {
  partition_same {
    level partition golden release_1_2 candidate release_1_2 keys {} budget 1200
    expect proved}
  partition_clock_gates {
    level partition golden release_1_2 candidate partition_clock_gates
    keys {{clock_gates: as_enables}} budget 1200
    expect differs count 764
    group {u_ghost_cancel.select_pair u_seg_select.middle_best u_seg_select.middle_second
      u_seg_select.final_best u_seg_select.final_second}}
  partition_rewrites {
    level partition golden partition_clock_gates candidate partition_pattern_match keys {} budget 1200
    expect proved}
  partition_history {
    level partition golden partition_pattern_match candidate release_2_0 keys {} budget 1200
    expect open reason unmatched-registers alone {{u_hit_stretch.older_image of partition_pattern_match}}
    record {the history images no longer reset, two flags mask them instead}}
  top_rewrites {
    level top golden top_zone_image candidate top_rewrites keys {} budget 1800
    expect proved}
  top_zone_image {
    level zone_image golden release_1_2 candidate release_2_0
    keys {{mode: reset} {reset: {rst_n: 0}} {reset_cycles: 2}} budget 900
    expect proved}
  top_clock_gates {
    level top golden top_gates_open candidate release_2_0
    keys {{clock_gates: as_enables}} budget 1800
    expect differs count 375
    group {u_zone_path.u_pt_assign.sign u_zone_path.u_pt_assign.d5 u_zone_path.u_pt_assign.d4
      u_zone_path.u_pt_assign.d3 u_zone_path.u_zone_merge.alive u_zone_path.u_zone_merge.alive_choice
      u_zone_path.u_zone_merge.alive_mask u_zone_path.u_zone_merge.at_least
      u_zone_path.u_zone_merge.slot_candidate u_zone_path.u_zone_merge.slot_choice
      u_zone_path.u_zone_merge.slot_mask u_zone_path.u_zone_merge.slot_zone}}
  top_paired {
    level top golden release_1_2 candidate release_2_0 keys {} budget 1800
    expect open reason unmatched-registers
    alone {{u_zone_path.u_zone_image.upper_image of release_1_2} {u_coord_lut1.u_gate_held.u_cell of release_2_0}
      {u_coord_lut2.u_gate_held.u_cell of release_2_0} {u_coord_lut3.u_gate_held.u_cell of release_2_0}
      {u_coord_lut4.u_gate_held.u_cell of release_2_0} {u_ctl_regs.u_gate_read.u_cell of release_2_0}
      {u_zone_path.u_pt_assign.u_difference_gate.u_cell of release_2_0}
      {u_zone_path.u_zone_merge.u_alive_gate.u_cell of release_2_0}
      {u_zone_path.u_zone_merge.u_slot_gate.u_cell of release_2_0}}
    record {the removed upper_image and the new gates have no partner}}
  top_sequential {
    level top golden release_1_2 candidate release_2_0
    keys {{mode: reset} {reset: {rst_n: 0, ctl_rst_n: 0}} {reset_cycles: 24}
      {constants: {scan_en: 0, scan_mode: 0}} {crossings: best_effort}} budget 1800
    expect open reason budget-exhausted alone {}
    record {undecided after 22 minutes}}
}
set chosen [expr {[info exists ::env(STEPS)] ? [string trim $::env(STEPS)] : ""}]
if {$chosen eq ""} {
  set chosen [dict keys $steps]
}
foreach name $chosen {
  if {![dict exists $steps $name]} {
    puts "RELEASE EQUIVALENCE FAIL: no step named $name"
    exit 1
  }
}

# Run a command into a log and return its exit code
proc run {log args} {
  if {[catch {exec {*}$args >& $log} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      return [lindex $code 2]
    }
    puts "  $message"
    return -1
  }
  return 0
}

proc tree_files {tree level} {
  global work levels
  set files {}
  foreach pattern [dict get $levels $level files] {
    set found [lsort [glob -nocomplain $work/sources/$tree/rtl/$pattern]]
    if {$found eq ""} {
      error "$tree has no $pattern"
    }
    lappend files {*}$found
  }
  return $files
}

# Build a source tree once
proc build_tree {tree} {
  global work trees sources_1_2 project patches built
  if {[info exists built($tree)]} {
    return
  }
  lassign [dict get $trees $tree] base patch
  set folder $work/sources/$tree
  file delete -force $folder
  file mkdir $folder
  switch $tree {
    release_1_2 {file copy $sources_1_2 $folder/rtl}
    release_2_0 {file copy $project/rtl $folder/rtl}
    default {
      build_tree $base
      file copy $work/sources/$base/rtl $folder/rtl
      if {[run $folder/patch.log patch -p1 --no-backup-if-mismatch -d $folder -i $patches/$patch] != 0} {
        error "$patch does not apply to $base: see $folder/patch.log"
      }
    }
  }
  set built($tree) 1
}

# Synthesize a tree once for a level
proc synthesize {tree level} {
  global work levels synth_exe project threads synthesized
  set out $work/synth/${tree}_$level
  if {[info exists synthesized($out)]} {
    return $out
  }
  file delete -force $out
  file mkdir $out
  set ::env(DESIGN_NAME) [dict get $levels $level top]
  set ::env(SYNTH_OUT) $out
  set ::env(NUM_CORES) $threads
  set ::env(SYNTH_LIBS) [dict get $levels $level libs]
  set ::env(TECH_LEF) $::env(KIT_TECH_LEF)
  set ::env(SYNTH_DONT_USE) $::env(KIT_DONT_USE)
  set ::env(SDC_FILE) [dict get $levels $level sdc]
  set ::env(SYNTH_EFFORT) medium
  set ::env(SYNTH_KEEP_MODULES) ""
  set ::env(SYNTH_BLACKBOXES) [dict get $levels $level boxes]
  set ::env(VERILOG_FILES) [tree_files $tree $level]
  puts "  synthesis of $tree as [dict get $levels $level top]"
  set status [run $out/synth.log $synth_exe --run-record $out/run.json $project/tools/synth.tcl]
  if {$status != 0 || ![file exists $out/$::env(DESIGN_NAME).v]} {
    error "synthesis of $tree failed (exit $status): see $out/synth.log"
  }
  set synthesized($out) 1
  return $out
}

# Registers of the golden reference by cell, for the names in the checker's report
proc golden_registers {reference} {
  set names [dict create]
  set cell ""
  set file [open $reference]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\) (\S+) \($} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*\.Q\((.*)\)$} $line -> output]} {
      dict set names $cell [string map {"\\" "" " " ""} $output]
    }
    if {[regexp {^\s*\);} $line]} {
      set cell ""
    }
  }
  close $file
  return $names
}

# Register of a point or cell name, without bit and kind
proc register_of {name} {
  regsub {:[a-z]+$} $name "" name
  regsub {\$.*$} $name "" name
  regsub {(\[[0-9]+\])+$} $name "" name
  return $name
}

proc golden_name {names point} {
  set cell [lindex [split $point {[:}] 0]
  if {[dict exists $names $cell]} {
    return [dict get $names $cell]
  }
  return [register_of $point]
}

# Write the job and run the checker
proc check {folder level keys budget} {
  global levels equiv_exe threads
  set libs [join [lmap lib [dict get $levels $level libs] {string cat ' $lib '}] ", "]
  set lines [list \
    "input_paths:" \
    "  - \['in/reference.v', 'in/reference.v.boxes'\]" \
    "  - \['in/netlist.v', 'in/reference.v.boxes'\]" \
    "verilog_design1_top: [dict get $levels $level top]" \
    "verilog_design2_top: [dict get $levels $level top]" \
    "liberty_files: \[$libs\]" \
    "coarse_cells: true"]
  set step_keys [lmap key $keys {lindex [split $key :] 0}]
  foreach key [dict get $levels $level keys] {
    if {[lindex [split $key :] 0] ni $step_keys} {
      lappend lines $key
    }
  }
  lappend lines {*}$keys \
    "hints: \['in/stages'\]" \
    "threads: $threads" \
    "budget_wall_s: $budget" \
    "max_reported_differences: 4000" \
    "report_json: report.json" \
    "log_file: eqcheck.log"
  set file [open $folder/job.yaml w]
  puts $file [join $lines \n]
  close $file
  # The checker refuses inputs in its own folder and paths through links, so it runs in the
  # real folder with its inputs one folder below.
  set here [pwd]
  cd $folder
  set start [clock seconds]
  set status [run $folder/run.log timeout --kill-after=60 [expr {$budget + 600}] $equiv_exe --config job.yaml]
  cd $here
  set report [dict create exit $status wall [expr {[clock seconds] - $start}]]
  if {[file exists $folder/report.json]} {
    set file [open $folder/report.json]
    dict set report json [json::json2dict [read $file]]
    close $file
  }
  return $report
}

proc report_value {report args} {
  if {![dict exists $report json {*}$args]} {
    return ""
  }
  return [dict get $report json {*}$args]
}

proc reason_codes {report} {
  lmap reason [report_value $report reasons] {dict get $reason code}
}

# Names of the first few points or registers of a list
proc some {items {count 3}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text " and [expr {[llength $items] - $count}] more"
  }
  return $text
}

# Clock the named registers' flip-flops of a netlist from a root clock, and count them
proc ungate {netlist out clock registers} {
  set in [open $netlist]
  set lines [split [read $in] \n]
  close $in
  set inside 0
  set moved 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s+\S+\s+\\?(\S+)\s+\($} $line -> instance]} {
      set inside 0
      foreach register $registers {
        if {[string first "$register\[" $instance] == 0 || [string first "$register\$" $instance] == 0} {
          set inside 1
        }
      }
    } elseif {$inside && [regsub {^(\s+\.CLK\().*(\),?)$} $line "\\1$clock\\2" line]} {
      incr moved
      set inside 0
    }
    lappend edited $line
  }
  set file [open $out w]
  puts -nonewline $file [join $edited \n]
  close $file
  return $moved
}

# Judge a step against the record
proc judge {step folder names report} {
  set status [dict get $report exit]
  set found [report_value $report diagnosis failing_found]
  set undecided [report_value $report diagnosis undecided]
  set failing [report_value $report diagnosis failing]
  set why [report_value $report why]
  if {$status == 124 || $status == 137} {
    return [list 0 "FAIL: the checker ran past its budget and was stopped"]
  }
  if {![dict exists $report json]} {
    return [list 0 "FAIL: the checker crashed or wrote no report (exit $status)"]
  }
  if {$status ni {0 1 2}} {
    return [list 0 "FAIL: the checker refused the job (exit $status): $why"]
  }
  set differing [lsort -unique [lmap point $failing {register_of [dict get $point candidate]}]]
  set points [lmap point $failing {dict get $point candidate}]
  switch [dict get $step expect] {
    proved {
      if {$status == 0} {
        return [list 1 "PROVED as recorded (exit 0)"]
      }
      set text "FAIL: not proved (exit $status, [reason_codes $report])"
      if {$found ne "" && $found > 0} {
        append text ", $found points differ: [some $points]"
      }
      if {$undecided ne "" && $undecided > 0} {
        append text ", $undecided undecided"
      }
      return [list 0 $text]
    }
    differs {
      set count [dict get $step count]
      set group [dict get $step group]
      if {$status == 0} {
        return [list 0 "FAIL: proved equal where the record has $count points differing"]
      }
      if {$found != $count} {
        return [list 0 "FAIL: $found points differ where the record has $count ([some $differing 6])"]
      }
      set outside {}
      foreach register $differing {
        if {$register ni $group} {
          lappend outside $register
        }
      }
      if {$outside ne ""} {
        return [list 0 "FAIL: points differ outside the recorded group: [some $outside]"]
      }

      # Clock the group's flip-flops from the root clock again in a copy of the netlist. The
      # copy must then be proved equal, and the group must hold exactly as many flip-flops as
      # points differ, so that no other point differs and every one of the group does.
      set again $folder/ungated
      file delete -force $again
      file mkdir $again/in
      foreach input {reference.v reference.v.boxes stages} {
        file copy $folder/in/$input $again/in/$input
      }
      set moved [ungate $folder/in/netlist.v $again/in/netlist.v clk $group]
      puts "  the group's $moved flip-flops clocked from clk again, checking the copy"
      set second [check $again [dict get $step level] [dict get $step keys] [dict get $step budget]]
      dict set report wall [expr {[dict get $report wall] + [dict get $second wall]}]
      if {[dict get $second exit] != 0} {
        set more [report_value $second diagnosis failing]
        return [list 0 "FAIL: with the group clocked from clk again the netlist is not proved equal\
          (exit [dict get $second exit], [some [lmap point $more {dict get $point candidate}]])"]
      }
      if {$moved != $count} {
        return [list 0 "FAIL: the group holds $moved flip-flops where $count points differ"]
      }
      set text "DIFFERS AS RECORDED: $count points, all in [join $group {, }]"
      if {$undecided ne "" && $undecided > 0} {
        append text " ($undecided left undecided by the first job, decided by the second)"
      }
      return [list 1 $text]
    }
    open {
      set reason [dict get $step reason]
      if {$status == 0} {
        return [list 0 "FAIL: proved equal where the record has it not proved"]
      }
      if {$reason ni [reason_codes $report]} {
        return [list 0 "FAIL: not proved for another reason than the record's ($why)"]
      }
      # Registers without partner, counted by register and side, most first
      set alone [dict create]
      foreach entry [report_value $report diagnosis unmatched] {
        set register [dict get $entry register]
        if {[dict get $entry design] eq "golden"} {
          dict incr alone "[register_of [golden_name $names $register]] of [dict get $step golden]"
        } else {
          dict incr alone "[register_of $register] of [dict get $step candidate]"
        }
      }
      set missing {}
      foreach register [dict get $step alone] {
        if {![dict exists $alone $register]} {
          lappend missing $register
        }
      }
      if {$missing ne ""} {
        return [list 0 "FAIL: not proved ($reason), but [some $missing] not among the registers without partner"]
      }
      set counted [lmap {register count} [lsort -integer -decreasing -stride 2 -index 1 $alone] {
        string cat $register " ($count)"
      }]
      set text "NOT PROVED as recorded ($reason): [dict get $step record]"
      if {$found ne "" && $found > 0} {
        append text "; $found points differ"
      }
      if {$undecided ne "" && $undecided > 0} {
        append text "; $undecided undecided"
      }
      if {$counted ne ""} {
        append text "; without partner: [some $counted 3]"
      }
      return [list 1 $text]
    }
  }
}

# Planted difference for the test
proc plant {} {
  global work
  lassign [list $::env(PLANT_TREE) $::env(PLANT_FILE) $::env(PLANT_OLD) $::env(PLANT_NEW)] tree path old new
  set target $work/sources/$tree/rtl/$path
  set file [open $target]
  set text [read $file]
  close $file
  set at [string first $old $text]
  if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "the planted text was not found once in $path of $tree"
  }
  set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  puts "  planted in $path of $tree: $new"
}

file mkdir $work
set summary [open $work/summary.txt w]
set matched 0
set failed {}
set proved 0
set differing 0
set unproved {}
set total_start [clock seconds]
foreach name $chosen {
  set step [dict get $steps $name]
  set level [dict get $step level]
  set golden [dict get $step golden]
  set candidate [dict get $step candidate]
  set folder $work/$name
  set start [clock seconds]
  puts "Step $name: $golden against $candidate at [dict get $levels $level top]"
  if {[catch {
    build_tree $golden
    build_tree $candidate
    if {[info exists ::env(PLANT_TREE)] && $::env(PLANT_TREE) eq $candidate && ![info exists planted]} {
      plant
      set planted 1
    }
    set netlist [synthesize $candidate $level]
    file delete -force $folder
    file mkdir $folder/in
    set top [dict get $levels $level top]
    set reference_args [list ref --top $top]
    foreach lib [dict get $levels $level libs] {
      lappend reference_args --lib $lib
    }
    lappend reference_args --unit-per-file
    foreach box [dict get $levels $level boxes] {
      lappend reference_args --blackbox $box
    }
    puts "  reference of $golden"
    if {[run $folder/reference.log $synth_exe {*}$reference_args --findings $folder/in/reference.findings \
        -o $folder/in/reference.v {*}[tree_files $golden $level]] != 0} {
      error "the reference of $golden failed: see $folder/reference.log"
    }
    file copy $netlist/$top.v $folder/in/netlist.v
    file copy $netlist/stages $folder/in/stages
    puts "  checking, budget [dict get $step budget] s"
    set report [check $folder $level [dict get $step keys] [dict get $step budget]]
    set names [golden_registers $folder/in/reference.v]
    lassign [judge $step $folder $names $report] ok outcome
  } message]} {
    lassign [list 0 "FAIL: $message"] ok outcome
  }
  set seconds [expr {[clock seconds] - $start}]
  set line "$name: $outcome ($seconds s)"
  puts $line
  puts $summary $line
  flush $summary
  if {$ok} {
    incr matched
    if {[string match "PROVED*" $outcome]} {
      incr proved
    } elseif {[string match "DIFFERS*" $outcome]} {
      incr differing
    } else {
      lappend unproved $name
    }
  } else {
    lappend failed $name
  }
}

set minutes [format %.1f [expr {([clock seconds] - $total_start) / 60.0}]]
if {$failed ne ""} {
  set line "RELEASE EQUIVALENCE FAIL: $matched of [llength $chosen] steps as recorded, departing: [join $failed {, }] ($minutes min)"
} else {
  set line "RELEASE EQUIVALENCE AS RECORDED: all [llength $chosen] steps, $proved proved,\
    $differing differing in the recorded group, [llength $unproved] not proved\
    ([join $unproved {, }]) ($minutes min)"
}
puts $line
puts $summary $line
close $summary
exit [expr {$failed ne ""}]
