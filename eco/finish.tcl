# ce_top release 1.4, last ECO stage: the final database, DEF, netlist and parasitics
# Release 1.3's fill stays in place, so no fill is removed or added. The GDS is streamed from the
# final DEF by flow/common/stream_gds.py.

set design_input $::env(BUILD_DIR)/route.odb
source $::env(FLOW_DIR)/common/read.tcl
set block [ord::get_db_block]
set build $::env(BUILD_DIR)

check_placement -verbose
source $::env(FLOW_DIR)/common/check_supply.tcl
source $::env(FLOW_DIR)/common/check_macros.tcl

drt::check_drc -output_file $build/final_drc.rpt
if {[file size $build/final_drc.rpt] > 0} {
    error "finish: routing violations, see final_drc.rpt"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
file copy -force $build/route.spef $build/final.spef
