# ce_slice, functional mode

# Core clock
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan off
# scan_en is tied low in functional operation, which keeps every scan mux on its data input and every clock gate on its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ce_slice_ports.tcl]
