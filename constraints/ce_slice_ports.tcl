# ce_slice port conditions, derates and budgets, shared by both modes

# Port drivers and loads
# Hand-off timing views are written with handoff_views set (Tcl or environment), so that no driving cell is folded into the view's arcs.
if {![info exists handoff_views]} {
    set handoff_views [expr {[info exists ::env(HANDOFF_VIEWS)] && $::env(HANDOFF_VIEWS) eq "1"}]
}
if {!$handoff_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Staging macro derate, which a flat run of the whole engine reads too
source [file join [file dirname [info script]] ce_slice_macros.tcl]

# Budgets at the slice edge
# The top gets 65% of the period on each side of every data and scan port. Every data port is registered next to its pin, so the slice needs little of it.
# The scan stitching must likewise start and end each chain near its pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.65 * $clk_period}]

# Core reset, already synchronized at the top
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Write stream and read stream
set stream_inputs [get_ports {req_valid req_marker req_line* req_mask* req_data* rd_valid rd_line*}]
set_input_delay {*}$core -max $outside $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs

# Credits and dump data
set stream_outputs [get_ports {req_credit rd_credit dmp_valid dmp_data*}]
set_output_delay {*}$core -max $outside $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
