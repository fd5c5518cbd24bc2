# Counts of an eqcheck report

package require json

lassign $argv report_file status
if {$report_file eq "" || $status eq ""} {
  puts "EQUIVALENCE COUNTS FAIL: usage equivalence_counts.tcl REPORT.json EXIT_CODE"
  exit 1
}
if {![file exists $report_file]} {
  puts "eqcheck exit $status: no report written"
  exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
if {![dict exists $report exit_code] || [dict get $report exit_code] != $status} {
  puts "eqcheck exit $status: the report gives no exit code or another"
  exit 1
}

proc value {report default args} {
  if {[dict exists $report {*}$args]} {
    return [dict get $report {*}$args]
  }
  return $default
}

# Points by outcome
# The diagnosis sorts the points left after the first difference, so equal points are
# those compared less the differing and undecided ones.
set compared [value $report "" comparison compare_points_compared]
set unequal [value $report [value $report 0 comparison differences_found] diagnosis failing_found]
set undecided [value $report 0 diagnosis undecided]
if {$status == 0 || [dict exists $report diagnosis]} {
  set equal [expr {$compared - $unequal - $undecided}]
} else {
  set equal "unknown"
}
set line "eqcheck exit $status ([value $report "no verdict" verdict]): $compared points compared,\
  $equal equal, $unequal unequal, $undecided undecided"
if {[dict exists $report registers paired]} {
  append line ", [dict get $report registers paired] registers paired"
}
puts "$line ([format %.1f [value $report 0 resources wall_s]] s)"

# Reason and differing points
set why [value $report "" why]
if {$why ne ""} {
  puts "  why: $why"
}
set failing [value $report {} diagnosis failing]
if {$failing eq ""} {
  set failing [value $report {} comparison differences]
}
foreach point [lrange $failing 0 9] {
  puts "  differs: [dict get $point candidate]"
}
if {[llength $failing] > 10} {
  puts "  and [expr {[llength $failing] - 10}] more"
}
