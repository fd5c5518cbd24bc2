# Release 1.2 metal-only ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_base.odb 5_9_base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Read the constraints behind the built tree
set ::clock_tree_built 1
set ::scan_shift_paths 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/common/signoff_timing.tcl

# Note every cell of the base, fill included, with its place
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Pattern for the timer of a layout name
# The timer drops the escapes of the brackets, and a bracket in a pattern takes any character.
proc timer_pattern {name} {
  regsub -all {\\?[][]} $name ? pattern
  return $pattern
}

# Paths to time in every session besides the worst ones
# The pT clearing gates and the read-back register take table data after the falling edge, so
# their setup slack is that of a half cycle.
set probes {}
proc add_probe {name side from_pin to_pin} {
  set from [expr {$from_pin eq "" ? "" : "-from \[get_pins {[timer_pattern $from_pin]}\]"}]
  set side_flag [expr {$side eq "setup" ? "max" : "min"}]
  append ::probes "
set paths \[find_timing_paths -path_delay $side_flag $from -to \[get_pins {[timer_pattern $to_pin]}\] -group_path_count 1\]
if {\[llength \$paths\] == 0} { error {probe $name found no path} }
puts \[format {PROBE %s %s %s %.4f} \$mode $name $side \[get_property \[lindex \$paths 0\] slack\]\]
report_checks -path_delay $side_flag $from -to \[get_pins {[timer_pattern $to_pin]}\] -format full_clock_expanded -fields {slew cap} -digits 4 > \$reports.$name.rpt
"
}
set track_loads [lsort [lmap inst [$block getInsts] {
  if {![string match {u_zone_path.u_track_out.pt\\\[*} [$inst getName]]} continue
  $inst getName
}]]
if {[llength $track_loads] != 24} {
  error "ECO: found [llength $track_loads] pT registers of the track output, not 24"
}
add_probe pt_clear setup "" "u_zone_path.u_track_out.pt*/D"
set readback [$block findInst {u_ctl_regs.access_rdata\[8\]$_DFFE_PP_}]
if {$readback eq "NULL"} {
  error "ECO: no read-back register of bit 8"
}
add_probe readback_8 setup "" "[$readback getName]/D"
set signoff_timing::probes $probes

# Time every mode and corner as sign-off does, and tell whether anything fails
# ECO_SETUP_MARGIN is the setup slack that the result must keep, 0 unless given.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
proc time_layout {stage} {
  signoff_timing::start $::env(RESULTS_DIR)/$::env(ECO_STEM)_$stage [file dirname $::env(LEVEL_SDC)]
  signoff_timing::extract
  signoff_timing::read_parasitics
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts "ECO timing $stage:"
  signoff_timing::report_table
  foreach log [lsort [glob $signoff_timing::work/time_*.log]] {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[string match "PROBE *" $line]} {
        puts "ECO $stage [string range $line 6 end] ([string range [file rootname [file tail $log]] 5 end])"
      }
    }
    close $file
  }
  set setup [signoff_timing::worst_of_all setup]
  set hold [signoff_timing::worst_of_all hold]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns over every mode and corner, %d slew, %d load, %d fanout, %d s into the stage" \
    $stage $setup $hold $slew $load $fanout [expr {[clock seconds] - $::started}]]
  expr {$setup < $::setup_margin || $hold < 0 || $slew + $load + $fanout > 0}
}
time_layout before

# Write the base's cells and ports, and find the nets of the functions that the spares read
set layout_file $::env(RESULTS_DIR)/$::env(ECO_STEM)_layout.txt
set file [open $layout_file w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $file "port [$bterm getName] [$net getName] [$bterm getIoType]"
  }
}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  if {[llength $pins]} {
    puts $file "cell [$inst getName] [[$inst getMaster] getName] [join $pins]"
  }
}
close $file
set function_file $::env(RESULTS_DIR)/$::env(ECO_STEM)_functions.txt
exec $::env(PYTHON_EXE) $::env(ECO_SPARE_NETS) --layout $layout_file \
  {*}[concat {*}[lmap lib $::env(SLOW_LIB_FILES) { list --lib $lib }]] \
  --functions $::env(ECO_DIR)/functions.txt --exclude {spare_} --out $function_file >@ stdout 2>@ stderr
set function_nets {}
set file [open $function_file]
foreach line [split [read $file] \n] {
  if {[llength $line]} {
    dict set function_nets [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
  }
}
close $file

# Places and distances
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc microns {value} {
  format %.1f [expr {double($value) / $::dbu}]
}
proc middle {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc net_points {net} {
  lmap iterm [$net getITerms] { centre [$iterm getInst] }
}

# Nearest net of a function
# Nets that reach an SRAM or partition pin are left out, since a load there would change the
# slew at a macro pin. polarity + is the function itself, - its inverse.
proc function_net {function polarity point} {
  if {![dict exists $::function_nets $function $polarity]} {
    error "ECO: function $function was not matched"
  }
  set best NULL
  foreach name [dict get $::function_nets $function $polarity] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set on_macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_macro 1
      }
    }
    if {$on_macro || [llength [$net getBTerms]]} {
      continue
    }
    set near [tcl::mathfunc::min {*}[lmap other [net_points $net] { distance $point $other }]]
    if {$best eq "NULL" || $near < $best_distance} {
      set best $net
      set best_distance $near
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no net of function $function ($polarity) to join"
  }
  return $best
}

# Nearest spare of a kind that is still free, in the clusters given
# A spare that takes a function is no longer held as dont_touch.
set spare_used {}
set spare_log {}
proc take_spare {kind role point {clusters {control track pt zone}}} {
  set best NULL
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+)_[0-9]+_} $name -> region] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind"} {
      continue
    }
    if {$region ni $clusters} {
      continue
    }
    if {[dict exists $::spare_used $name]} {
      continue
    }
    set near [distance $point [centre $inst]]
    if {$best eq "NULL" || $near < $best_distance} {
      set best $inst
      set best_distance $near
    }
  }
  if {$best eq "NULL"} {
    error "ECO: no free spare $kind for $role"
  }
  dict set ::spare_used [$best getName] $role
  $best setDoNotTouch 0
  regexp {^spare_([a-z]+_[0-9]+)_} [$best getName] -> cluster
  lassign [centre $best] x y
  lappend ::spare_log [list $role [$best getName] $cluster [microns $x] [microns $y] [microns $best_distance]]
  puts "ECO: $role takes [$best getName] in cluster $cluster at ([microns $x], [microns $y]), [microns $best_distance] um from its pins"
  return $best
}

# Connections
# Every net whose pins change is routed again.
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block eco_1_2_$name]
  if {$net eq "NULL"} {
    error "ECO: net eco_1_2_$name exists"
  }
  return $net
}

global_route -start_incremental

# Settings registers
# They are the registers on the leaves of the settings clock gate, whose tree holds buffers and
# pairs of inverters.
set settings_gate [$block findInst u_ctl_regs.u_gate_settings.u_cell]
if {$settings_gate eq "NULL"} {
  error "ECO: no settings clock gate"
}
set gated [[$settings_gate findITerm GCLK] getNet]
set clock_nets [list $gated]
set settings {}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  foreach iterm [[lindex $clock_nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend settings $inst
    } elseif {[regexp {__(clk)?(buf|inv)_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
}
puts "ECO: [llength $settings] settings registers on [llength $clock_nets] nets of the settings clock gate"
if {[llength $settings] == 0} {
  error "ECO: no settings registers"
}

# Scan chain of each flop
# A chain is followed through the scan data pins, across buffers, from its scan input port.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {1} {
    if {$net eq "NULL"} {
      return NULL
    }
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential]} {
      return [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc chain_length {inst} {
  set count 0
  set source $inst
  while {$source ne "NULL" && [string match *dbInst* $source]} {
    set previous($source) 1
    set source [scan_source $source]
  }
  if {$source eq "NULL"} {
    error "ECO: the scan chain through [$inst getName] has no scan input"
  }
  set port $source
  set root($port) $port
  foreach flop [$::block getInsts] {
    if {![[$flop getMaster] isSequential] || [$flop findITerm SCD] eq "NULL"} {
      continue
    }
    set path {}
    set source $flop
    while {$source ne "NULL" && [string match *dbInst* $source] && ![info exists root($source)]} {
      lappend path $source
      set source [scan_source $source]
    }
    if {[info exists root($source)]} {
      set found $root($source)
    } else {
      set found $source
    }
    foreach member $path {
      set root($member) $found
    }
    if {$found eq $port} {
      incr count
    }
  }
  list [$port getName] $count
}

# Pairs of settings registers next to each other in a chain, on one clock net
set pairs {}
foreach second $settings {
  set first [scan_source $second]
  if {$first eq "NULL" || ![string match *dbInst* $first] || [lsearch -exact $settings $first] < 0} {
    continue
  }
  if {[[$first findITerm Q] getNet] ne [[$second findITerm SCD] getNet]} {
    continue
  }
  if {[[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet]} {
    continue
  }
  lappend pairs [list $first $second]
}
if {[llength $pairs] == 0} {
  error "ECO: no two settings registers next to each other in a chain"
}

# The new register
# The spare flop nearest a pair of settings registers takes TRACKS_OFF, stitched between them.
set best NULL
foreach pair $pairs {
  set point [middle [lmap inst $pair { centre $inst }]]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__dfxtp_2"} {
      continue
    }
    set near [distance $point [centre $inst]]
    if {$best eq "NULL" || $near < $best_distance} {
      set best $pair
      set best_distance $near
    }
  }
}
lassign $best scan_first scan_second
lassign [chain_length $scan_first] chain_port chain_before
puts "ECO: chain from $chain_port holds $chain_before flops; TRACKS_OFF goes between [$scan_first getName] and [$scan_second getName]"
if {$chain_before > 399} {
  error "ECO: the chain from $chain_port already holds $chain_before flops"
}
set settings_clock [[$scan_first findITerm CLK] getNet]
set pair_point [middle [list [centre $scan_first] [centre $scan_second]]]
set flop [take_spare dfxtp_2 "TRACKS_OFF register" $pair_point control]
set flop_point [centre $flop]
set tracks_off [new_net tracks_off]
join_pin $flop Q $tracks_off
join_pin $flop CLK $settings_clock

# Scan select in front of it
set scan_select [take_spare mux2_2 "TRACKS_OFF scan select" $flop_point control]
set chain_in [[$scan_second findITerm SCD] getNet]
join_pin $scan_select A1 $chain_in
join_pin $scan_select S [function_net scan_enable + [centre $scan_select]]
set flop_data [new_net tracks_off_data]
join_pin $scan_select X $flop_data
join_pin $flop D $flop_data
join_pin $scan_second SCD $tracks_off

# Write of CONTROL bit 8 and the reset
# The register loads bit 8 of the write data, holds, or clears in reset, as CONTROL's other
# fields do behind the same clock gate.
set write_gate [take_spare a22oi_2 "TRACKS_OFF write select" $flop_point control]
join_pin $write_gate A1 [function_net settings_load + [centre $write_gate]]
join_pin $write_gate A2 [function_net write_data + [centre $write_gate]]
join_pin $write_gate B1 [function_net settings_hold + [centre $write_gate]]
join_pin $write_gate B2 $tracks_off
set write_inverse [new_net tracks_off_next_n]
join_pin $write_gate Y $write_inverse
set write_inverter [take_spare inv_2 "TRACKS_OFF write polarity" [centre $write_gate] control]
join_pin $write_inverter A $write_inverse
set write_next [new_net tracks_off_next]
join_pin $write_inverter Y $write_next
join_pin $scan_select A0 $write_next

# Valid masks of the track output
# Each slot's valid enters the track output through one gate that also takes the reset, whose
# output clears the slot's valid, fields and pT byte. That gate takes the reset masked by
# TRACKS_OFF in place of the reset.
set mask_gates {}
for {set slot 0} {$slot < 3} {incr slot} {
  set source [$block findInst "u_zone_path.u_pt_assign.track_valid\\\[$slot\\\]\$_DFF_P_"]
  if {$source eq "NULL"} {
    error "ECO: no valid register of slot $slot"
  }
  set loads {}
  foreach iterm [[[$source findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "ECO: the valid of slot $slot has [llength $loads] loads besides the chain"
  }
  set gate [[lindex $loads 0] getInst]
  set reset_pin NULL
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
        [lsearch -exact [dict get $function_nets reset +] [[$iterm getNet] getName]] >= 0} {
      set reset_pin $iterm
    }
  }
  if {[[$gate getMaster] getName] ni {sky130_fd_sc_hd__and2_1 sky130_fd_sc_hd__and2_2 sky130_fd_sc_hd__and2_4} || $reset_pin eq "NULL"} {
    error "ECO: the valid of slot $slot enters [$gate getName] ([[$gate getMaster] getName]), not an AND with the reset"
  }
  lappend mask_gates [list $slot $gate $reset_pin]
}

# One buffer carries TRACKS_OFF to the masks
set mask_points [lmap entry $mask_gates { centre [lindex $entry 1] }]
set mask_buffer [take_spare buf_4 "TRACKS_OFF to the track output" [middle [list $flop_point [middle $mask_points]]]]
join_pin $mask_buffer A $tracks_off
set tracks_off_far [new_net tracks_off_track]
join_pin $mask_buffer X $tracks_off_far
foreach entry $mask_gates {
  lassign $entry slot gate reset_pin
  set mask [take_spare nor2_2 "valid mask of slot $slot" [centre $gate] track]
  join_pin $mask A [function_net reset - [centre $mask]]
  join_pin $mask B $tracks_off_far
  set masked [new_net reset_tracks_$slot]
  join_pin $mask Y $masked
  join_pin $gate [[$reset_pin getMTerm] getName] $masked
}

# Read-back of bit 8
# The read-back register holds its value, or takes a table read or a register read. The
# register side of bit 8 was 0; it becomes CONTROL's select with TRACKS_OFF, or INFO's select
# for REVISION bit 0. The hold term of that register's logic takes the new term beside it, so
# that the table data keeps its gates. The select sits by the address decode, whose gates are
# small and also drive the read-back of bits 0 to 7.
set hold_gate NULL
set hold_pairs {sky130_fd_sc_hd__a22oi_1 {{A1 A2} {B1 B2}} sky130_fd_sc_hd__a22oi_2 {{A1 A2} {B1 B2}}
  sky130_fd_sc_hd__a22o_1 {{A1 A2} {B1 B2}} sky130_fd_sc_hd__a22o_2 {{A1 A2} {B1 B2}}}
set readback_q [[$readback findITerm Q] getNet]
foreach iterm [$readback_q getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $hold_pairs $master]} {
    continue
  }
  foreach pair [dict get $hold_pairs $master] {
    set nets [lmap pin $pair { [[$inst findITerm $pin] getNet] getName }]
    set q_index [lsearch -exact $nets [$readback_q getName]]
    if {$q_index < 0} {
      continue
    }
    set other [lindex $nets [expr {1 - $q_index}]]
    if {[lsearch -exact [dict get $function_nets read_hold +] $other] >= 0} {
      set hold_gate $inst
      set hold_term $pair
    }
  }
}
if {$hold_gate eq "NULL"} {
  error "ECO: no hold term of the read-back register of bit 8"
}
puts "ECO: the read-back hold term of bit 8 is [$hold_gate getName] ([[$hold_gate getMaster] getName]) pins $hold_term"
set hold_point [centre $hold_gate]
set decode_points [list $flop_point]
foreach function {control_select info_select} {
  foreach name [dict get $function_nets $function -] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend decode_points [centre [$iterm getInst]]
      }
    }
  }
}
set select_gate [take_spare o21ai_2 "read-back select of bit 8" [middle $decode_points] control]
set off_inverter [take_spare inv_2 "TRACKS_OFF inverse for the read-back" [centre $select_gate] control]
join_pin $off_inverter A $tracks_off
set tracks_on [new_net tracks_on]
join_pin $off_inverter Y $tracks_on
join_pin $select_gate A1 [function_net control_select - [centre $select_gate]]
join_pin $select_gate A2 $tracks_on
join_pin $select_gate B1 [function_net info_select - [centre $select_gate]]
set register_near [new_net readback_register_8_near]
join_pin $select_gate Y $register_near

# A spare buffer carries the select to the read-back register, since the select's own drive
# cannot load that far a net within the slew and capacitance limits at ss.
set select_buffer [take_spare buf_4 "read-back select to the read-back register" [centre $select_gate] control]
join_pin $select_buffer A $register_near
set register_bit [new_net readback_register_8]
join_pin $select_buffer X $register_bit
set term_gate [take_spare a22oi_2 "read-back term of bit 8" $hold_point control]
join_pin $term_gate A1 [function_net read_hold + [centre $term_gate]]
join_pin $term_gate A2 $readback_q
join_pin $term_gate B1 [function_net register_read + [centre $term_gate]]
join_pin $term_gate B2 $register_bit
set term_inverse [new_net readback_term_8_n]
join_pin $term_gate Y $term_inverse
set term_inverter [take_spare inv_2 "read-back term polarity" [centre $term_gate] control]
join_pin $term_inverter A $term_inverse
set term [new_net readback_term_8]
join_pin $term_inverter Y $term
foreach pin $hold_term {
  join_pin $hold_gate $pin $term
}

# Route the changed nets again
# Nothing is placed or sized. Each changed net loses its wires and is routed on the global grid,
# then in detail, where antennas are mended by layer changes alone.
puts "ECO: [dict size $touched] nets changed"
dict for {name _} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_route.drc -bridge_antennas -verbose 1
set antennas [check_antennas]
puts "ECO: routed, $antennas antenna violations, [expr {[clock seconds] - $started}] s into the stage"

# Check that no cell changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    puts "ECO: cell $name was added"
    incr changed
  } elseif {[dict get $base_cells $name] ne $now} {
    puts "ECO: cell $name changed from [dict get $base_cells $name] to $now"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  puts "ECO: [expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
  incr changed
}

# Record the spares and the chain
set file [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_spares.txt w]
puts $file "# role, spare, cluster, x um, y um, distance to its pins um"
foreach entry $spare_log {
  puts $file [join $entry ", "]
}
close $file
set file [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_register.txt w]
puts $file "[$flop getName] [$scan_first getName] [$scan_second getName] $chain_port [expr {$chain_before + 1}]"
close $file
# Scan chains of the layout, with the new register in its chain
set file [open $::env(REPORTS_DIR)/../base/scan_chains.txt]
set chains [read $file]
close $file
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set inserted 0
foreach line [split [string trimright $chains] \n] {
  set words [split $line " "]
  set index [lsearch -exact $words [$scan_first getName]]
  if {$index >= 0 && [lindex $words [expr {$index + 1}]] eq [$scan_second getName]} {
    set words [linsert $words [expr {$index + 1}] [$flop getName]]
    incr inserted
  }
  puts $file [join $words " "]
}
close $file
if {$inserted != 1} {
  error "ECO: the stitch report holds the pair of settings registers $inserted times"
}

puts [format "ECO patch: %d spares joined, %d nets routed again, %d cells changed" \
  [dict size $spare_used] [dict size $touched] $changed]

# Time the result
add_probe new_register_in hold "" "[$flop getName]/D"
add_probe new_register_out hold "[$flop getName]/CLK" "[$scan_second getName]/SCD"
set signoff_timing::probes $probes
set failing [time_layout after]
drt::check_drc -output_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_after.drc
puts [format "ECO after: %d antenna violations, stage took %d s" $antennas [expr {[clock seconds] - $started}]]
if {$failing || $antennas || $changed} {
  error "ECO: the patched layout fails (timing [expr {$failing ? "misses" : "met"}], $antennas antenna violations, $changed cells changed)"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
