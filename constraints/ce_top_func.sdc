# ce_top, functional mode

# Core and APB clocks
set clk_period 943
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan off
# scan_en is tied low in functional operation, which keeps every scan mux on its data input and every clock gate on its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ce_top_ports.tcl]
source [file join [file dirname [info script]] ce_top_crossings.tcl]

