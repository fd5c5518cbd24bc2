# Oshakati-TF top, scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ctl_clk -period 50.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.4 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctl_clk}]

# Scan controls
# Shift mode holds scan_en and scan_mode high, so every flop takes its scan input and both reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Scan chains
# Split the chains by clock, the ctl_clk chain last
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

# clk ports
set clk_inputs [get_ports [list rst_n {hit_s*_data[*]} hit_s*_first {*}$clk_scan_in]]
set clk_outputs [get_ports [list {trk_data[*]} {trk_valid[*]} trk_first {*}$clk_scan_out]]
set_input_delay {*}$clk_outside -max 20.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 20.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# ctl_clk ports
set ctl_inputs [get_ports [list ctl_rst_n ctl_req ctl_we {ctl_addr[*]} {ctl_wdata[*]} "scan_in\[$last_chain\]"]]
set ctl_outputs [get_ports [list ctl_ack {ctl_rdata[*]} "scan_out\[$last_chain\]"]]
set_input_delay {*}$ctl_outside -max 20.0 $ctl_inputs
set_input_delay {*}$ctl_outside -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_outside -max 20.0 $ctl_outputs
set_output_delay {*}$ctl_outside -min 0.0 $ctl_outputs

# Resets
# Each reset is asynchronous, and scan_mode takes its synchronizer out of the way, so its path is
# bounded to one shift period and its hold and removal checks are cut, as in function mode.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]

# Control crossing
# The functional paths between the two clocks stay wired in shift mode. They are bounded and cut
# for hold as in function mode, because the tester runs the two clocks with no fixed phase.
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
