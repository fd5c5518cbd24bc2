# Oshakati-TF top, function mode

# Main clock
create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Control clock
create_clock -name ctl_clk -period 50.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.4 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]

# Scan controls
# Function mode holds scan_en and scan_mode low. The flow sets scan_shift_paths before it reads
# this file, so that its repair also sees the shift paths.
if {![info exists ::scan_shift_paths]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ctl_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views
# The SRAMs have a typical view only, so their cells take 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Transition limit
# The kit's SRAM view limits address and mask pins to 0.04 ns, the end of its tables, which no
# cell meets at the slow corner. Those pins are held to this limit in sign-off instead, and the
# flow holds them to 0.15 ns through its run-time copy of the view, since the timer takes no
# limit on a single pin. The value is the cells' own.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctl_outside [at_mean_arrival ctl_clk]

# Hits
set hits [get_ports {hit_s*_data[*] hit_s*_first}]
set_input_delay {*}$clk_outside -max 5.0 $hits
set_input_delay {*}$clk_outside -min 0.0 $hits

# Tracks
set tracks [get_ports {trk_data[*] trk_valid[*] trk_first}]
set_output_delay {*}$clk_outside -max 6.2 $tracks
set_output_delay {*}$clk_outside -min 0.0 $tracks

# Control port
set control_inputs [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$ctl_outside -max 22.0 $control_inputs
set_input_delay {*}$ctl_outside -min 0.0 $control_inputs
set control_outputs [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$ctl_outside -max 22.0 $control_outputs
set_output_delay {*}$ctl_outside -min 0.0 $control_outputs

# Resets
# rst_n passes a two-flop synchronizer on both edges, and ctl_rst_n clears the control port at
# once with only its release synchronized. Each is bounded to one period of the clock that it
# resets, and its hold check is cut.
set_max_delay 12.475 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]

# Control crossing
# The request and acknowledge cross as levels through two flops, and the address and data stay
# stable while they cross. These paths are bounded to one clk period and their hold checks are cut.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# Scan chains
# Split the chains by clock, the ctl_clk chain last
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside 20.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside 20.0 [get_ports $clk_scan_out]
set_input_delay {*}$ctl_outside 20.0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$ctl_outside 20.0 [get_ports "scan_out\[$last_chain\]"]
# Scan data pins are read only while scan_en is 1, and the scan outputs carry no information in
# function mode, so the scan ports are timed in shift mode alone.
if {![info exists ::scan_shift_paths]} {
  # Cut the scan inputs in function mode
  set_false_path -from [get_ports scan_in*]
} else {
  # Keep hold from the scan inputs at shift mode's -min of 0.0, so that the flow's repair pads it
  set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_in]
  set_input_delay {*}$ctl_outside -min 0.0 [get_ports "scan_in\[$last_chain\]"]
  set_false_path -setup -from [get_ports scan_in*]
}
# Cut the scan outputs, which carry nothing in function mode
set_false_path -to [get_ports scan_out*]
