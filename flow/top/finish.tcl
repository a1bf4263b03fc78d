# ce_top fill and final database, DEF and netlist
# The GDS is streamed from the final DEF by flow/common/stream_gds.py.

set design_input $::env(BUILD_DIR)/eco.odb
source $::env(FLOW_DIR)/common/read.tcl
set block [ord::get_db_block]

# Fill every row
filler_placement $fill_cells
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl
source $::env(FLOW_DIR)/common/check_macros.tcl

# Fill must leave the routing clean.
drt::check_drc -output_file $::env(BUILD_DIR)/final_drc.rpt
if {[file size $::env(BUILD_DIR)/final_drc.rpt] > 0} {
    error "finish: violations after fill, see final_drc.rpt"
}

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
