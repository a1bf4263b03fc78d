# Abstract and timing view of a routed block, one corner a session
# With several corners loaded every view would get the slow clock-to-output, which hides hold at the top.
# The clocks are propagated on the extracted wires, so each view carries the block's own insertion
# delay (max_clock_tree_path), which the top's tree balances against.

set corner $::env(CORNER)
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/final.odb
source $::env(FLOW_DIR)/common/read.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/$::env(VIEW_SPEF)

set view_dir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
