# Parent timing of the clock insertion case

# Read the block as its netlist, or through its view
read_liberty $::env(KIT_LIB)
if {$::env(VIEW_FILE) ne ""} {
  read_liberty $::env(VIEW_FILE)
} else {
  read_verilog $::env(BLOCK_FILE)
}
read_verilog $::env(PARENT_FILE)
link_design ocv_parent
read_sdc $::env(PARENT_SDC)

# Write the worst slack of each check at both ports
set report [open $::env(OUT_FILE) w]
foreach {check delay} {hold min setup max} {
  foreach {side selection} [list input [list -from [get_ports data_in]] output [list -to [get_ports data_out]]] {
    set path [find_timing_paths {*}$selection -path_delay $delay]
    if {[llength $path] != 1} {
      error "View OCV: no $check path at the $side"
    }
    puts $report [format "%s %s %.4f" $check $side [get_property $path slack]]
  }
}

# Write the nominal insertion of the flat block
if {$::env(VIEW_FILE) eq ""} {
  unset_timing_derate
  puts $report [format "insertion clock %.4f" [get_property [get_pins u_block/capture/CLK] arrival_max_rise]]
}
close $report
puts "View OCV: wrote $::env(OUT_FILE)"
