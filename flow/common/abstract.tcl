# Abstract and timing view of a placed block, one corner a session
# With several corners loaded every view would get the slow clock-to-output, which hides hold at the top.

set corner $::env(CORNER)
set design_input $::env(BUILD_DIR)/place.odb
source $::env(FLOW_DIR)/common/read.tcl

set view_dir $::env(VIEW_DIR)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
