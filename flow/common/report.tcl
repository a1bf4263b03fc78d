# Placement report

set report $::env(BUILD_DIR)/place_report.txt
set paths $::env(BUILD_DIR)/place_paths.txt

# Cell counts and the SLVT share, without taps
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set handle [open $report w]
puts $handle "design $design, corner $corner, [llength [all_clocks]] clocks"
puts $handle [format "setup wns %.1f ps" [sta::worst_slack -max]]
puts $handle [format "setup tns %.1f ps" [sta::total_negative_slack -max]]
puts $handle [format "hold wns %.1f ps (ideal clocks)" [sta::worst_slack -min]]

# Port paths by interface, each against the budget that its port delay leaves
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    regexp {^[a-z]+(_in|_out)?} $name prefix
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    dict lappend groups "$prefix $direction" $port
}
foreach key [lsort [dict keys $groups]] {
    lassign $key prefix direction
    set worst ""
    foreach path [find_timing_paths $direction [dict get $groups $key] -path_delay max -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    set label [expr {$direction eq "-from" ? "from" : "to"}]
    if {$worst eq ""} {
        puts $handle [format "ports %-10s %-4s no timed path" $prefix $label]
    } else {
        puts $handle [format "ports %-10s %-4s worst slack %7.1f ps at %s" $prefix $label \
            [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
    }
}
puts $handle [format "cells %d, area %.1f um2, SLVT %d (%.1f%%)" $cells $cell_area $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
close $handle
report_design_area
report_design_area >> $report

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 5 -digits 1 >> $paths
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 >> $paths

# Static IR drop, fed over the whole top supply layer, with each hardened block at its own power
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $block_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
    }
}
set handle [open $report a]
foreach net_name {VDD VSS} {
    with_output_to_variable ir_text {analyze_power_grid -net $net_name -source_type FULL}
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $ir_text -> drop]} {
        error "no IR drop reported for $net_name"
    }
    puts $handle [format "static IR %s %.2f%% (budget %.1f%%)" $net_name $drop $ir_budget]
}
close $handle

# Routing forecast, from the layout tool's own check where it has one, else from global routing
set congestion $::env(BUILD_DIR)/place_congestion.rpt
set handle [open $report a]
if {[info commands hook_route_forecast] ne ""} {
    set routable [hook_route_forecast $congestion]
    puts $handle "routing forecast: [expr {$routable ? "will route" : "will not route"}], see place_congestion.rpt"
} else {
    global_route -allow_congestion -congestion_report_file $congestion
    puts $handle "routing forecast: global routing done, see place_congestion.rpt"
}
close $handle
puts [exec cat $report]
