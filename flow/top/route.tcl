# ce_top global and detailed routing

set design_input $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl
if {[info commands hook_timing_aim] ne ""} {
    hook_timing_aim
}
set report $::env(BUILD_DIR)/route_report.txt
file delete $report

# The fetch wires stay on M6 and M7 across the slices.
set fetch_nets [get_nets -of_objects [get_ports fetch_*]]
if {[info commands hook_net_layers] ne ""} {
    hook_net_layers $fetch_nets $fetch_layers
}
set_dont_touch $fetch_nets

# A trial may go on past an overflowing global route (ALLOW_CONGESTION=1), to see where detailed
# routing ends; the flow itself stops there.
set route_congestion {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) eq "1"} {
    set route_congestion -allow_congestion
}

# Global routing, and repair on its wires
# New repair buffers have no routes yet, so the next repair judges their nets on straight
# estimates. A scan input past the macros read 57 ps worse once legalized and routed, so every
# repair is followed by legal places and new routes before the next one judges the paths.
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose {*}$route_congestion
estimate_parasitics -global_routing
timing_report $report "global route, before repair"
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose {*}$route_congestion
estimate_parasitics -global_routing
timing_report $report "global route, electrical repair"
foreach round {1 2} {
    repair_timing -setup -setup_margin $setup_margin
    repair_hold $hold_margin
    detailed_placement
    global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose {*}$route_congestion
    estimate_parasitics -global_routing
    timing_report $report "global route, timing repair $round"
}
check_placement -verbose
global_connect
path_report $::env(BUILD_DIR)/grt_paths.txt
write_db $::env(BUILD_DIR)/grt.odb
write_def $::env(BUILD_DIR)/grt.def

# Detailed routing only from a route that nearly meets timing
set slack [corner_slack SS max]
if {$slack < $least_slack_for_detail_route} {
    error "route: setup slack $slack ps at global route, under $least_slack_for_detail_route ps"
}
# Vias onto the cells' M1 pins stay inside the pins. At a pin's end the router otherwise widened
# the pin's M1 by a patch over the cell's V0, which breaks V0.M1.AUX.3 (two markers in top run
# 23's sign-off, a rule in which stock blocks show none). The top's route had 315 such patches,
# and 2 with the vias kept in the pins.
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $::env(BUILD_DIR)/route_drc.rpt -verbose 1

# Electrical, setup and hold repair on the extracted wires, and the nets it touched routed again
# Detailed routing lengthened some nets past the slew limit (445 ps against 320 ps at SS),
# which the margin kept at global route did not cover.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route_first.spef
read_spef $::env(BUILD_DIR)/route_first.spef
global_route -start_incremental

# Slices' clock pins balanced again on the extracted wires
# The tree stage balances on estimated wires. Routing then made the top's registers 11 ps later
# at SS and the slices' pins 3 ps later (top run 26), so the last cell of each chain is chosen
# again here.
set slice_clock_estimate 0
source $::env(LEVEL_DIR)/slice_clock.tcl
balance_slice_clocks route
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $::env(BUILD_DIR)/route_drc.rpt -verbose 1
drt::check_drc -output_file $::env(BUILD_DIR)/route_drc.rpt
if {[file size $::env(BUILD_DIR)/route_drc.rpt] > 0} {
    error "route: violations left, see route_drc.rpt"
}
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl

write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def

# Reports on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/route.spef
read_spef $::env(BUILD_DIR)/route.spef
timing_report $report "detailed route, extracted"
clock_report $::env(BUILD_DIR)/route_clock.txt
path_report $::env(BUILD_DIR)/route_paths.txt
report_wire_length -summary >> $report
report_design_area >> $report
puts [exec cat $report]
