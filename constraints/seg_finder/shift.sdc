# seg_finder scan shift mode

source /opt/signoff/sdc.tcl

# Create the shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift every chain
# Every flop takes its shift input and every clock gate stays open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Give every port 20 ns each way
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Take the earlier hold budgets of the function mode
# Hold does not follow the period, so an input that the top can drive before the mean clock
# arrival in function mode can be that early while it shifts too.
set table [open [file join [file dirname [file normalize [info script]]] budgets.csv]]
gets $table
while {[gets $table line] > 0} {
  lassign [split $line ,] group direction patterns max_ns min_ns
  if {$direction eq "input" && $min_ns < 0.0} {
    set_input_delay {*}$outside -min $min_ns [get_ports $patterns]
  }
}
close $table
