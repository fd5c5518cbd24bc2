# Planted difference in a routed netlist

lassign $argv in_file out_file register
if {$in_file eq "" || $out_file eq "" || $register eq ""} {
  puts "INVERT REGISTER FAIL: usage invert_register.tcl IN.v OUT.v INSTANCE"
  exit 1
}

# Read the netlist
set channel [open $in_file]
set lines [split [read $channel] \n]
close $channel

# Find the flip-flop
set first -1
set count 0
set index 0
foreach line $lines {
  if {[regexp {^\s*(sky130_fd_sc_hd__\S+)\s+\\?(\S+)\s+\(} $line -> cell name] && $name eq $register} {
    set first $index
    incr count
  }
  incr index
}
if {$count != 1} {
  puts "INVERT REGISTER FAIL: $count instances named $register in $in_file"
  exit 1
}

# Feed its data pin through a new inverter
set last $first
while {![regexp {\);\s*$} [lindex $lines $last]]} {
  incr last
}
set data ""
for {set index $first} {$index <= $last} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {\.D\(([^)]*)\)} $line -> data]} {
    lset lines $index [regsub {\.D\([^)]*\)} $line {.D(planted_data)}]
    break
  }
}
if {$data eq ""} {
  puts "INVERT REGISTER FAIL: $register has no D pin"
  exit 1
}
set inverter [list " wire planted_data;" \
  " sky130_fd_sc_hd__inv_1 planted_inverter (.A($data)," \
  "    .Y(planted_data));"]
set lines [linsert $lines $first {*}$inverter]

# Write the copy
file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "Invert register: D of $register now takes the complement of [string trim $data] in $out_file"
