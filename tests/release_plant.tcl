# Planted difference in a copy of the RTL

lassign $argv rtl_dir out_dir
if {$rtl_dir eq "" || $out_dir eq ""} {
  puts "RELEASE PLANT FAIL: usage release_plant.tcl RTL_DIR OUT_DIR"
  exit 1
}

# The planted change: between two groups whose best segments have equal rank, the upper
# group wins in place of the lower, which breaks the lower-key rule of the selection.
set edited_file seg_finder/seg_select.sv
set old_text {assign best_beats_best[i][j] = middle_best[i].rank >= middle_best[j].rank;}
set new_text {assign best_beats_best[i][j] = middle_best[i].rank > middle_best[j].rank;}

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

puts "Release plant: $edited_file in $out_dir"
puts "  was $old_text"
puts "  now $new_text"
