# ce_top release 1.2, second ECO stage: the new and changed nets routed, every other wire kept

set design_input $::env(BUILD_DIR)/eco_place.odb
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl
source $::env(ECO_DIR_SCRIPTS)/common.tcl
eco_long_net_layers
set build $::env(BUILD_DIR)
file delete $build/eco_route_report.txt

set changed [eco_read_list $build/eco_nets.txt]
set released [eco_route_nets $changed $build/eco_route_drc.rpt]
eco_write_list $build/eco_route_released.txt $released

drt::check_drc -output_file $build/eco_route_drc.rpt
if {[file size $build/eco_route_drc.rpt] > 0} {
    error "eco: violations left after routing, see eco_route_drc.rpt"
}
check_placement -verbose
global_connect
write_db $build/eco_route.odb
eco_reports eco_route
puts [exec cat $build/eco_route_report.txt]
