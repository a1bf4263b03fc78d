# ce_top, scan shift mode

# Shift clocks
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Scan on
# scan_en is held high for the whole shift, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ce_top_ports.tcl]
source [file join [file dirname [info script]] ce_top_crossings.tcl]
