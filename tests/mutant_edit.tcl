# Partition mutant from the RTL

lassign $argv number rtl_dir out_dir
if {$number eq "" || $out_dir eq ""} {
  puts "MUTANT EDIT FAIL: usage mutant_edit.tcl NUMBER RTL_DIR OUT_DIR"
  exit 1
}

# Edits by sign-off's mutant number: file, line, text on that line, text that replaces it
# Each follows the change that sign-off's mutants report gives for the number. Where a change
# is inside a generate loop, a condition on the loop indices limits it to the named key and
# pattern.
# The top's own run numbers its mutants apart: top1 is the top's mutant 1 ('~rst_n' stuck at 1 in
# u_seg3), and also stands for its 98 and 107 (rst_n stuck at 0 there, in u_seg2 and u_seg4),
# which make the same edit in another instance of the partition.
# Mutant 28 inverts the last level of the two-or-more tree in exactly_one, so that group 6 takes
# two or more beaten-by bits for one. The report names neither the slot nor the level: the edit
# takes the last level and slot 3.
set edits {
  8 {pattern_match.sv 120 {.enable(upper_half | ~rst_n),} {.enable(upper_half | rst_n),}}
  18 {ghost_cancel.sv 77 {select_pair <= pair_rank;} {select_pair <= pair_rank & ~(512'd1 << 427);}}
  28 {seg_select.sv 126 {assign is_second[i] = exactly_one(beaten_by);}
      {assign is_second[i] = (g == 6 && i == 3) ? (|beaten_by) & ~exactly_one(beaten_by) : exactly_one(beaten_by);}}
  90 {hit_stretch.sv 78 {.enable(image_valid | stretched_valid | ~rst_n),}
      {.enable(image_valid | stretched_valid | 1'b1),}}
  93 {pattern_match.sv 120 {.enable(upper_half | ~rst_n),} {.enable(upper_half | ~1'b1),}}
  96 {ghost_cancel.sv 29 {select_valid <= 1'b0;} {select_valid <= key_rank_valid;}}
  109 {hit_capture.sv 57 {.enable(accepted | ~rst_n),} {.enable(1'b1),}}
  top1 {pattern_match.sv 120 {.enable(upper_half | ~rst_n),} {.enable(upper_half | 1'b1),}}
}
if {![dict exists $edits $number]} {
  puts "MUTANT EDIT FAIL: no edit for mutant $number"
  exit 1
}
lassign [dict get $edits $number] edited_file line_number old_text new_text

set modules {seg_finder hit_capture hit_stretch pattern_match ghost_cancel seg_select}
file mkdir $out_dir

# Copy each file, editing the mutant's line
# Every module takes the suffix _mutant, so that the copy can stand beside the unchanged
# partition in one simulation.
set renamed 0
set instances 0
foreach module $modules {
  set channel [open [file join $rtl_dir seg_finder $module.sv]]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel

  if {"$module.sv" eq $edited_file} {
    set index [expr {$line_number - 1}]
    set line [lindex $lines $index]
    set start [string first $old_text $line]
    if {$start < 0 || [string first $old_text $line [expr {$start + 1}]] >= 0} {
      puts "MUTANT EDIT FAIL: $edited_file:$line_number does not hold '$old_text' exactly once"
      exit 1
    }
    set edited [string replace $line $start [expr {$start + [string length $old_text] - 1}] $new_text]
    lset lines $index $edited
    puts "Mutant $number: $edited_file:$line_number"
    puts "  was [string trim $line]"
    puts "  now [string trim $edited]"
  }

  set out_lines {}
  foreach line $lines {
    if {[regexp "^module ([join $modules |])\$" $line -> name]} {
      set line "module ${name}_mutant"
      incr renamed
    } elseif {[regexp "^(\\s+)([join $modules |]) (u_\\w+ \\()\$" $line -> indent name rest]} {
      set line "$indent${name}_mutant $rest"
      incr instances
    }
    lappend out_lines $line
  }

  set channel [open [file join $out_dir ${module}_mutant.sv] w]
  puts $channel [join $out_lines "\n"]
  close $channel
}

# Check that every module and every instance of one was renamed
set expected_instances [expr {[llength $modules] - 1}]
if {$renamed != [llength $modules] || $instances != $expected_instances} {
  puts "MUTANT EDIT FAIL: renamed $renamed modules and $instances instances, expected [llength $modules] and $expected_instances"
  exit 1
}
puts "Mutant $number written to $out_dir"
