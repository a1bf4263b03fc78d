# ce_top release 1.2, last ECO stage: fill, the final database, DEF, netlist and parasitics
# The GDS is streamed from the final DEF by flow/common/stream_gds.py.

set design_input $::env(BUILD_DIR)/eco_repair.odb
source $::env(FLOW_DIR)/common/read.tcl
set block [ord::get_db_block]
set build $::env(BUILD_DIR)

filler_placement $fill_cells
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl
source $::env(FLOW_DIR)/common/check_macros.tcl

# Fill must leave the routing clean.
drt::check_drc -output_file $build/final_drc.rpt
if {[file size $build/final_drc.rpt] > 0} {
    error "finish: violations after fill, see final_drc.rpt"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
file copy -force $build/eco_repair.spef $build/final.spef
