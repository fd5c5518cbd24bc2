# Sign-off timing of the routed layout

namespace eval signoff_timing {
  # Corners of the specification, with the flow's corner and the kit's extraction rules of each
  variable corners {
    ss_100C_1v60 {corner slow rules max}
    tt_025C_1v80 {corner typ rules nom}
    ff_n40C_1v95 {corner fast rules min}
  }

  # Via resistance in ohms a cut, from the extraction section of the kit's Magic technology file
  # The technology LEF gives the cuts no resistance, so the extractor would take every via as a short.
  variable cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

  # Extractor
  # Extract with OpenROAD on a DEF of the layout, as sign-off does. The place-and-route tool's own
  # extractor gave clock nets 8 to 18% more or less capacitance from the same rules, which read
  # hold at ff 43 ps better than sign-off.
  variable extractor [expr {[info exists ::env(EXTRACT_EXE)] ? $::env(EXTRACT_EXE) : "openroad"}]
  variable threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

  # Commands that each timing session runs after its own reports, with $reports naming the
  # session's report stem
  variable probes ""

  variable work ""
  variable constraints ""
  variable layout ""
  variable parasitics {}
  variable slacks {}
}

# Choose the work folder and the folder of the mode constraints
# Every mode SDC in that folder is timed, named after its file.
proc signoff_timing::start {work_folder constraints_folder} {
  variable work [file normalize $work_folder]
  variable constraints [file normalize $constraints_folder]
  variable parasitics {}
  variable slacks {}
  file mkdir $work
}

proc signoff_timing::modes {} {
  variable constraints
  lmap file [lsort [glob -directory $constraints *.sdc]] { file rootname [file tail $file] }
}

proc signoff_timing::corner_names {} {
  variable corners
  dict keys $corners
}

# Liberty of one corner
# The typical corner takes the slow corner's list with the typical views of the kit and the
# partition in place of the slow ones. The SRAMs have a typical view only, which every corner
# reads and the constraints derate.
proc signoff_timing::libraries {corner} {
  variable corners
  switch [dict get $corners $corner corner] {
    slow { return $::env(SLOW_LIB_FILES) }
    fast { return $::env(FAST_LIB_FILES) }
  }
  set typical [dict create $::env(KIT_SLOW_LIB) $::env(KIT_TYP_LIB)]
  if {[info exists ::env(PARTITION_SLOW_LIB)]} {
    dict set typical $::env(PARTITION_SLOW_LIB) $::env(PARTITION_TYP_LIB)
  }
  lmap lib $::env(SLOW_LIB_FILES) {
    expr {[dict exists $typical $lib] ? [dict get $typical $lib] : $lib}
  }
}

proc signoff_timing::lefs {} {
  set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
  }
  return $lefs
}

# Run a script in a session of its own and return its log
# A session that fails or ends without its last line stops the caller.
proc signoff_timing::run {executable name body} {
  variable work
  variable threads
  set script $work/$name.tcl
  set log $work/$name.log
  set file [open $script w]
  puts $file "if {\[catch {\n$body\n} message\]} { puts \"Error: \$message\"; exit 1 }\nputs \"SESSION DONE\""
  close $file
  set failed [catch {exec $executable -exit -no_init -no_splash -threads $threads $script >& $log}]
  set file [open $log]
  set text [read $file]
  close $file
  if {$failed || ![string match "*SESSION DONE*" $text]} {
    error "session $name failed, see $log:\n[join [lrange [split [string trim $text] \n] end-5 end] \n]"
  }
  return $text
}

# Extract every corner from a DEF of the current database
# Call it again after every change to the layout.
proc signoff_timing::extract {} {
  variable work
  variable corners
  variable cut_ohms
  variable extractor
  variable parasitics {}
  variable slacks {}
  variable layout $work/layout.def

  puts "Sign-off timing: writing $layout"
  write_def $layout

  foreach corner [corner_names] {
    set rules [format $::env(KIT_RC_RULES) [dict get $corners $corner rules]]
    set spef $work/$corner.spef
    puts "Sign-off timing: extracting $corner with [file tail $rules]"
    set body [join [list \
      [list foreach lef [lefs] {read_lef $lef}] \
      [list read_def $layout] \
      [list foreach {layer ohms} $cut_ohms {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}] \
      [list define_process_corner -ext_model_index 0 X] \
      [list extract_parasitics -ext_model_file $rules] \
      [list write_spef $spef]] \n]
    run $extractor extract_$corner $body
    dict set parasitics $corner $spef
  }
}

# Read the extracted parasitics into the current session
# Each of the session's corners takes the specification's corner whose flow corner it is, so
# that repairs in an ECO see the same wires as sign-off.
proc signoff_timing::read_parasitics {} {
  variable corners
  variable parasitics
  foreach corner [corner_names] {
    set flow_corner [dict get $corners $corner corner]
    if {$flow_corner in $::env(CORNERS)} {
      read_spef -corner $flow_corner [dict get $parasitics $corner]
      puts "Sign-off timing: $flow_corner reads the parasitics of $corner"
    }
  }
}

# Time one mode at one corner in a session of its own
# Each session reads one corner's Liberty and parasitics and one mode's constraints, because a
# generated clock's latency mixes the corners of one session. The parasitics are read again after
# the constraints, since the port budgets ask for arrivals and a load set after that would be
# timed on stale nets.
proc signoff_timing::time_mode {mode corner} {
  variable work
  variable constraints
  variable layout
  variable parasitics
  variable slacks
  variable probes
  if {[dict exists $slacks $mode $corner]} {
    return [dict get $slacks $mode $corner]
  }
  if {![dict exists $parasitics $corner]} {
    error "no parasitics at $corner: run signoff_timing::extract first"
  }
  set spef [dict get $parasitics $corner]
  set reports $work/${mode}_$corner
  puts "Sign-off timing: timing $mode at $corner"

  set body [join [list \
    [list foreach lib [libraries $corner] {read_liberty $lib}] \
    [list foreach lef [lefs] {read_lef $lef}] \
    [list read_def $layout] \
    [list read_spef $spef] \
    {set ::clock_tree_built 1} \
    [list source $constraints/$mode.sdc] \
    {foreach clock [all_clocks] { if {![get_property $clock is_virtual]} { set_propagated_clock $clock } }} \
    {set_operating_conditions -analysis_type on_chip_variation} \
    {set sta_crpr_enabled 1} \
    {set sta_recovery_removal_checks_enabled 1} \
    {set sta_gated_clock_checks_enabled 1} \
    [list read_spef $spef] \
    {puts [format "SLACK setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]} \
    [list report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $reports.setup.rpt] \
    [list report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $reports.hold.rpt] \
    [list set reports $reports] \
    [list set mode $mode] \
    $probes] \n]
  set text [run [info nameofexecutable] time_${mode}_$corner $body]
  if {![regexp {SLACK setup (\S+) hold (\S+)} $text -> setup hold]} {
    error "no slack from the session of $mode at $corner"
  }
  dict set slacks $mode $corner [dict create setup $setup hold $hold]
  return [dict get $slacks $mode $corner]
}

# Return the worst slack of one side (setup or hold) in one mode at one corner
proc signoff_timing::worst {mode corner side} {
  dict get [time_mode $mode $corner] $side
}

# Return the worst slack of one side over every mode and corner
proc signoff_timing::worst_of_all {side} {
  set worst ""
  foreach mode [modes] {
    foreach corner [corner_names] {
      set slack [worst $mode $corner $side]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Print the worst setup and hold of every mode and corner
proc signoff_timing::report_table {} {
  set rows {}
  foreach mode [modes] {
    foreach corner [corner_names] {
      lappend rows [list $mode $corner [worst $mode $corner setup] [worst $mode $corner hold]]
    }
  }
  puts [format "%-8s %-14s %10s %10s" mode corner "setup ns" "hold ns"]
  foreach row $rows {
    puts [format "%-8s %-14s %10.3f %10.3f" {*}$row]
  }
}
