# ce_top port conditions, derates and budgets, shared by both modes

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

# The dump buffer macros have only a typical view, so they get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port budgets
# Every budget is an external delay from 0 up to the figure given, on inputs and outputs alike.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget [get_ports $inputs]
        set_input_delay {*}$reference -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget [get_ports $outputs]
        set_output_delay {*}$reference -min 0 [get_ports $outputs]
    }
}

# Micro-engine
port_budget $core 380 {upd_valid upd_data* upd_mask* upd_line*} {upd_ready}
port_budget $core 380 {cmd_valid cmd_op cmd_ring* cmd_first* cmd_beats* cmd_addr*} {cmd_ready}

# Draw engine
port_budget $core 425 {de_snap_ready de_consumed de_consumed_ring*} {de_snap_valid de_snap_ring* de_snap_version* de_snap_error}

# AXI4 master
port_budget $core 520 {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast} \
    {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready \
     axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}

# Fetch-return pass-through
port_budget $core 470 {fetch_in*} {fetch_out*}

# APB3 slave
port_budget $apb 4000 {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}

# Scan chains
# Scan ports get 40% of their chain clock's period outside, in both modes. Chain 4 is the top's own pclk chain, and every
# other chain, the slices' included, shifts on clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
    if {$chain != 4} {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    }
}
port_budget $core [expr {0.4 * $clk_period}] $clk_scan_in $clk_scan_out
port_budget $apb [expr {0.4 * $pclk_period}] {scan_in[4]} {scan_out[4]}
