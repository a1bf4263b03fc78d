# ce_top ECO on the routed database: the last setup, slew and hold misses on extracted wires

set design_input $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl
if {[info commands hook_timing_aim] ne ""} {
    hook_timing_aim
}
set report $::env(BUILD_DIR)/eco_report.txt
file delete $report
set_dont_touch [get_nets -of_objects [get_ports fetch_*]]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco_before.spef
read_spef $::env(BUILD_DIR)/eco_before.spef
timing_report $report "routed, before the ECO"

# Repairs on the extracted wires, and only the nets they touched routed again
# The routing stage's own repair ends at its setup margin of 0, and run 20 then read -0.1 ps at
# SS on the router's extraction. In run 23 sign-off read the worst port path 8.5 ps worse than
# this extraction (+8.0 against +16.5 ps), so the ECO keeps 15 ps of setup in hand.
set eco_setup_margin 15
# Rerouting the touched nets moves wires that the round did not judge: in a trial of run 24 a
# fetch_in register's hold went from +5.6 to -2.5 ps at FF. A round that leaves a miss on the
# new extraction is followed by another, up to three.
set eco_rounds 3
proc eco_round {round} {
    global slew_margin cap_margin eco_setup_margin hold_margin
    global_route -start_incremental
    repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -via_in_pin_bottom_layer M1 \
        -via_in_pin_top_layer M1 -output_drc $::env(BUILD_DIR)/eco_drc.rpt -verbose 1
    drt::check_drc -output_file $::env(BUILD_DIR)/eco_drc.rpt
    if {[file size $::env(BUILD_DIR)/eco_drc.rpt] > 0} {
        error "eco: violations left after round $round, see eco_drc.rpt"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(BUILD_DIR)/eco_round$round.spef
    read_spef $::env(BUILD_DIR)/eco_round$round.spef
    timing_report $::env(BUILD_DIR)/eco_report.txt "ECO round $round, extracted"
}
proc eco_worst_slack {} {
    global clock_corners
    set worst {}
    foreach corner $clock_corners {
        lappend worst [corner_slack $corner max] [corner_slack $corner min]
    }
    tcl::mathfunc::min {*}$worst
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round $round
    set worst [eco_worst_slack]
    puts [format "eco: round %d leaves a worst slack of %.1f ps" $round $worst]
    if {$worst >= 0} {
        break
    }
}
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def

# Reports on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco.spef
read_spef $::env(BUILD_DIR)/eco.spef
timing_report $report "ECO, extracted"
clock_report $::env(BUILD_DIR)/eco_clock.txt
path_report $::env(BUILD_DIR)/eco_paths.txt
report_design_area >> $report
puts [exec cat $report]
