# Renamed copy of a release's RTL

lassign $argv source_dir prefix out_dir
if {$source_dir eq "" || $prefix eq "" || $out_dir eq ""} {
  puts "RELEASE RENAME FAIL: usage release_rename.tcl SOURCE_DIR PREFIX OUT_DIR"
  exit 1
}

# Find the source files
proc source_files {dir} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $dir *]] {
    if {[file isdirectory $path]} {
      lappend found {*}[source_files $path]
    } elseif {[string match *.sv $path] || [string match *.v $path]} {
      lappend found $path
    }
  }
  return $found
}

set files [source_files $source_dir]
if {[llength $files] == 0} {
  puts "RELEASE RENAME FAIL: no source files in $source_dir"
  exit 1
}

# Read every file and collect the modules and packages it declares
set names {}
set packages {}
array set text {}
foreach path $files {
  set channel [open $path]
  set text($path) [read $channel]
  close $channel
  foreach {match kind name} [regexp -all -inline -line {^\s*(module|package)\s+(\w+)} $text($path)] {
    if {[lsearch -exact $names $name] >= 0} {
      puts "RELEASE RENAME FAIL: $name is declared twice"
      exit 1
    }
    lappend names $name
    if {$kind eq "package"} {
      lappend packages $path
    }
  }
}

# Prefix every whole-word use of those names
# A name that is also a signal or port would be renamed with it; the copy stays consistent,
# and a top-level port of that name would no longer connect, so the compile would stop.
file delete -force $out_dir
file mkdir $out_dir
set base [file normalize $source_dir]
set references 0
set package_list {}
set other_list {}
foreach path $files {
  set edited $text($path)
  foreach name $names {
    incr references [regsub -all "\\m${name}\\M" $edited "${prefix}${name}" edited]
  }
  set relative [string range [file normalize $path] [expr {[string length $base] + 1}] end]
  set target [file join $out_dir $relative]
  file mkdir [file dirname $target]
  set channel [open $target w]
  puts -nonewline $channel $edited
  close $channel
  if {[lsearch -exact $packages $path] >= 0} {
    lappend package_list $target
  } else {
    lappend other_list $target
  }
}

# Check that no declaration kept its old name
foreach target [concat $package_list $other_list] {
  set channel [open $target]
  set body [read $channel]
  close $channel
  foreach {match kind name} [regexp -all -inline -line {^\s*(module|package)\s+(\w+)} $body] {
    if {![string match "${prefix}*" $name]} {
      puts "RELEASE RENAME FAIL: $target still declares $name"
      exit 1
    }
  }
}

# List the files, packages first, for the simulator
set channel [open [file join $out_dir files.f] w]
foreach target [concat $package_list $other_list] {
  puts $channel $target
}
close $channel

puts "Release rename: [llength $names] modules and packages in [llength $files] files take the prefix $prefix ($references references)"
puts "Release rename: file list [file join $out_dir files.f]"
