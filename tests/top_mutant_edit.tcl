# Top mutant from the RTL

lassign $argv number rtl_dir out_dir
if {$number eq "" || $out_dir eq ""} {
  puts "TOP MUTANT EDIT FAIL: usage top_mutant_edit.tcl NUMBER|none RTL_DIR OUT_DIR"
  exit 1
}

# Edits by sign-off's mutant number: file, line, text on that line, text that replaces it
# Mutant 18 inverts bit 0 of the Q pin of captured_straight_en for every reader, and the
# register's own hold path is one of them, so the stored bit toggles in every cycle without a
# capture while the zone path sees it inverted. Mutant 25 takes hit[3] as 0 in the term
# '!hit[n]' of fits[2] alone, for zone bank 0 and key 18, so the condition names the loop
# indices of that one term. Edit 18-reader inverts the bit for the zone path alone, which the
# lockstep and the proof must both find. Mutant 19 holds the test enable of the zone merge's slot gate
# at 1, which sign-off names by the scan enable net at that gate's SCE pin.
set edits {
  18 {
    {top/oshakati_tf.sv 199 {end} {end else begin captured_straight_en[0] <= !captured_straight_en[0]; end}}
    {top/oshakati_tf.sv 201 {conv_straight_en <= captured_straight_en;}
     {conv_straight_en <= captured_straight_en ^ STRAIGHT_PATTERNS'(1);}}
  }
  18-reader {
    {top/oshakati_tf.sv 201 {conv_straight_en <= captured_straight_en;}
     {conv_straight_en <= captured_straight_en ^ STRAIGHT_PATTERNS'(1);}}
  }
  25 {
    {top/zone_match.sv 114 {!hit[n]} {!(hit[n] && !(z == 0 && k == 18 && j == 2 && n == 3))}}
  }
  19 {
    {top/zone_merge.sv 249 {.test_enable(scan_en),} {.test_enable(1'b1),}}
  }
}
if {$number ne "none" && ![dict exists $edits $number]} {
  puts "TOP MUTANT EDIT FAIL: no edit for mutant $number"
  exit 1
}

# Find the source files
proc source_files {dir} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $dir *]] {
    if {[file isdirectory $path]} {
      lappend found {*}[source_files $path]
    } elseif {[string match *.sv $path]} {
      lappend found $path
    }
  }
  return $found
}

set files [source_files $rtl_dir]
if {[llength $files] == 0} {
  puts "TOP MUTANT EDIT FAIL: no source files in $rtl_dir"
  exit 1
}
set base [file normalize $rtl_dir]
array set lines {}
foreach path $files {
  set relative [string range [file normalize $path] [expr {[string length $base] + 1}] end]
  set channel [open $path]
  set lines($relative) [split [read -nonewline $channel] "\n"]
  close $channel
}

# Apply each edit of the mutant
# The text must stand exactly once on its line, so that a moved or changed line stops the
# edit instead of mutating something else.
if {$number ne "none"} {
  foreach edit [dict get $edits $number] {
    lassign $edit edited_file line_number old_text new_text
    if {![info exists lines($edited_file)]} {
      puts "TOP MUTANT EDIT FAIL: no file $edited_file in $rtl_dir"
      exit 1
    }
    set index [expr {$line_number - 1}]
    set line [lindex $lines($edited_file) $index]
    set start [string first $old_text $line]
    if {$start < 0 || [string first $old_text $line [expr {$start + 1}]] >= 0} {
      puts "TOP MUTANT EDIT FAIL: $edited_file:$line_number does not hold '$old_text' exactly once"
      puts "  line: [string trim $line]"
      exit 1
    }
    set edited [string replace $line $start [expr {$start + [string length $old_text] - 1}] $new_text]
    lset lines($edited_file) $index $edited
    puts "Mutant $number: $edited_file:$line_number"
    puts "  was [string trim $line]"
    puts "  now [string trim $edited]"
  }
}

# Write the copy
file delete -force $out_dir
foreach relative [lsort [array names lines]] {
  set text [join $lines($relative) "\n"]
  set target [file join $out_dir $relative]
  file mkdir [file dirname $target]
  set channel [open $target w]
  puts $channel $text
  close $channel
}

puts "Mutant $number written to $out_dir"
