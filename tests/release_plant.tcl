# Planted difference in a copy of the RTL

lassign $argv rtl_dir out_dir plant
if {$rtl_dir eq "" || $out_dir eq ""} {
  puts "RELEASE PLANT FAIL: usage release_plant.tcl RTL_DIR OUT_DIR ?tie_break|gate_phase|rank_bit?"
  exit 1
}
if {$plant eq ""} {
  set plant tie_break
}

# The planted changes, each one line in one file
# tie_break: between two groups whose best segments have equal rank, the upper group wins in
# place of the lower, which breaks the lower-key rule of the selection.
# gate_phase: the new clock gate of the selection's middle registers opens on the wrong phase of
# the crossing, so they hold stale candidates when they are read.
# rank_bit: the pattern match cuts the top bit of every key's layer count.
set plants {
  tie_break {seg_finder/seg_select.sv
    {assign best_beats_best[i][j] = middle_best[i].rank >= middle_best[j].rank;}
    {assign best_beats_best[i][j] = middle_best[i].rank > middle_best[j].rank;}}
  gate_phase {seg_finder/seg_select.sv
    {.enable(select_valid | ~rst_n),}
    {.enable(~select_valid | ~rst_n),}}
  rank_bit {seg_finder/pattern_match.sv
    {half_rank[k] = {count, order};}
    {half_rank[k] = {count & 3'b011, order};}}
}
if {![dict exists $plants $plant]} {
  puts "RELEASE PLANT FAIL: no plant named $plant"
  exit 1
}
lassign [dict get $plants $plant] edited_file old_text new_text

# Copy the RTL
file delete -force $out_dir
file mkdir [file dirname $out_dir]
file copy $rtl_dir $out_dir

# Edit the one line
set path [file join $out_dir $edited_file]
set channel [open $path]
set body [read $channel]
close $channel
set start [string first $old_text $body]
if {$start < 0 || [string first $old_text $body [expr {$start + 1}]] >= 0} {
  puts "RELEASE PLANT FAIL: $edited_file does not hold the line to change exactly once"
  exit 1
}
set body [string replace $body $start [expr {$start + [string length $old_text] - 1}] $new_text]
set channel [open $path w]
puts -nonewline $channel $body
close $channel

puts "Release plant: $plant in $edited_file in $out_dir"
puts "  was $old_text"
puts "  now $new_text"
