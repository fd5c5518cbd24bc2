# Top part around a register mutant

lassign $argv rtl_dir mutant_dir out_dir
if {$rtl_dir eq "" || $mutant_dir eq "" || $out_dir eq ""} {
  puts "TOP MUTANT PART FAIL: usage top_mutant_part.tcl RTL_DIR MUTANT_RTL_DIR OUT_DIR"
  exit 1
}

# Signals of the part
# The part is the capture of the reference marker, the crossing phases and the STRAIGHT_EN
# copies. Every input is free in the proof, clk_rst_n included, so the part holds whatever
# the partitions, the control registers and the reset synchronizer drive.
set top_file top/oshakati_tf.sv
set part_module straight_en_part
set inputs {clk clk_rst_n seg_first reference_station straight_en}
set outputs {capture read_seg0 read_seg1 load_seg1 conv_first conv_straight_en}
set internals {captured_straight_en}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

proc fail {message} {
  puts "TOP MUTANT PART FAIL: $message"
  exit 1
}

set original [read_lines [file join $rtl_dir $top_file]]
set mutated [read_lines [file join $mutant_dir $top_file]]

# Find the capture and the two blocks after it
# Only blank and comment lines may stand between them.
set first_index [lsearch -regexp $original {^\s*assign capture = }]
if {$first_index < 0} {
  fail "no 'assign capture' in $top_file"
}
set index [expr {$first_index + 1}]
if {[string match "*//*" [lindex $original [expr {$first_index - 1}]]]} {
  incr first_index -1
}
for {set block 0} {$block < 2} {incr block} {
  while {$index < [llength $original] && [regexp {^\s*(//.*)?$} [lindex $original $index]]} {
    incr index
  }
  if {[lindex $original $index] ne "  always_ff @(posedge clk) begin"} {
    fail "line [expr {$index + 1}] of $top_file does not open the block [expr {$block + 1}] after the capture"
  }
  while {$index < [llength $original] && [lindex $original $index] ne "  end"} {
    incr index
  }
  set last_index $index
  incr index
}
puts "Top mutant part: lines [expr {$first_index + 1}] to [expr {$last_index + 1}] of $top_file"

# Check that the mutant differs only inside the part
if {[llength $original] != [llength $mutated]} {
  fail "the mutant copy of $top_file has another line count"
}
set changed 0
for {set index 0} {$index < [llength $original]} {incr index} {
  if {[lindex $original $index] ne [lindex $mutated $index]} {
    if {$index < $first_index || $index > $last_index} {
      fail "line [expr {$index + 1}] differs outside lines [expr {$first_index + 1}] to [expr {$last_index + 1}]"
    }
    incr changed
  }
}
if {$changed == 0} {
  fail "the mutant copy does not differ inside the part"
}

# Check that the rest of the top neither drives the part's signals nor reads its internals
set outside [concat [lrange $original 0 [expr {$first_index - 1}]] [lrange $original [expr {$last_index + 1}] end]]
foreach name [concat $outputs $internals] {
  foreach line $outside {
    if {[regexp "^\\s*(assign\\s+)?${name}(\\s*\\\[\[^\\\]\]*\\\])?\\s*<?=" $line]} {
      fail "$name is driven outside the part: [string trim $line]"
    }
  }
}
foreach name $internals {
  foreach line $outside {
    if {[regexp "\\m${name}\\M" $line] && ![regexp {^\s*logic } $line]} {
      fail "$name is read outside the part: [string trim $line]"
    }
  }
}

# Take each signal's type from its declaration in the top
proc declared_range {lines name} {
  foreach line $lines {
    if {[regexp "^\\s*(?:input\\s+|output\\s+)?logic\\s+(.*?)\\s*\\m${name}\\M\\s*\[;,\]" $line -> range]} {
      return [string trim $range]
    }
  }
  fail "no declaration of $name"
}

set ports {}
foreach direction {input output} names [list $inputs $outputs] {
  foreach name $names {
    set range [declared_range $original $name]
    lappend ports "  [format %-6s $direction] logic [expr {$range eq "" ? "" : "$range "}]$name"
  }
}

# Write the part of each side
foreach {side lines} [list golden $original mutant $mutated] {
  set text [list "// Part of the top around the STRAIGHT_EN copies, written by tests/top_mutant_part.tcl" ""]
  lappend text "module $part_module import tf_pkg::*; ("
  lappend text [join $ports ",\n"]
  lappend text ");" ""
  foreach name $internals {
    lappend text "  logic [declared_range $original $name] $name;"
  }
  lappend text "" {*}[lrange $lines $first_index $last_index] "" "endmodule"
  file mkdir $out_dir
  set channel [open [file join $out_dir ${side}_part.sv] w]
  puts $channel [join $text "\n"]
  close $channel
}
puts "Top mutant part: $part_module with [llength $inputs] free inputs and [llength $outputs] outputs, mutant differing on $changed lines, in $out_dir"
