# seg_finder functional mode

source /opt/signoff/sdc.tcl

# Create the main clock
create_clock -name clk -period 12.475 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the chains still
if {![info exists ::scan_shift_paths]} {
  # Nothing shifts in functional mode. The flow sets scan_shift_paths and leaves scan_en
  # free, so that its repair also sees the hold paths along the chains.
  set_case_analysis 0 [get_ports scan_en]
}

# Drive the inputs and load the outputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Apply the function-mode port budgets, one row of the table a group of ports
# The flow repairs hold for both modes from these constraints, so there an input takes
# the scan shift mode's -min of 0.0 where its own budget is higher.
set outside [at_mean_arrival clk]
set table [open [file join [file dirname [file normalize [info script]]] budgets.csv]]
gets $table
while {[gets $table line] > 0} {
  lassign [split $line ,] mode group direction patterns max_ns min_ns
  if {$mode ne "func"} {
    continue
  }
  if {[info exists ::scan_shift_paths]} {
    set min_ns [expr {min($min_ns, 0.0)}]
  }
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $max_ns $ports
    set_input_delay {*}$outside -min $min_ns $ports
  } else {
    set_output_delay {*}$outside -max $max_ns $ports
    set_output_delay {*}$outside -min $min_ns $ports
  }
}
close $table
