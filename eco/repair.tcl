# ce_top release 1.2, third ECO stage: timing repair on the extracted wires of the routed ECO
# Release 1.1's cells are neither resized nor removed, and stay fixed in place, so repair works by
# added buffers and by sizing the new cells alone. Only the nets that it changed are routed again.

set design_input $::env(BUILD_DIR)/eco_route.odb
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl
source $::env(ECO_DIR_SCRIPTS)/common.tcl
eco_long_net_layers
if {[info commands hook_timing_aim] ne ""} {
    hook_timing_aim
}
set build $::env(BUILD_DIR)
set report $build/eco_repair_report.txt
file delete $report
set_dont_touch [get_nets -of_objects [get_ports fetch_*]]

read_spef $build/eco_route.spef
timing_report $report "routed ECO, before repair"

# Start cells untouched and fixed
set start_cells [eco_read_list $build/eco_start_cells.txt]
set start_status [dict create]
foreach name $start_cells {
    set inst [$block findInst $name]
    dict set start_status $name [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
set start_nets [eco_net_pins_all $block]

# Repair takes the wires off every net that it tries a change on, so a copy of each wire is kept,
# on a net of its own (a net takes no new wire once one has been detached from it), and every net
# whose pins are unchanged gets its copy back after the repair.
set saved [dict create]
set count 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        set copy_net [odb::dbNet_create $block eco_wire_copy_[incr count]]
        set copy [odb::dbWire_create $copy_net]
        $copy append $wire
        $copy detach
        dict set saved [$net getName] [list $copy_net $copy]
    }
}

# Sign-off's extraction reads the ECO's long wires worse than the router's: in ECO run 12 a read
# wire repaired to 10% under the slew limit read 368.5 ps against 320, and a path repaired to
# +4.6 ps read -5.1 ps. The repair therefore keeps the flow's own slew margin and 20 ps of setup.
# Hold is repaired only where it is short of its margin: the repair otherwise also pads every
# endpoint that meets hold narrowly, 26 buffers in a trial with no hold miss.
set eco_slew_margin $slew_margin
set eco_setup_margin 20
set eco_hold_margin 3
remove_fillers
repair_electrical -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
set hold_worst [tcl::mathfunc::min {*}[lmap corner $clock_corners {corner_slack $corner min}]]
set handle [open $report a]
puts $handle [format "worst hold slack before hold repair %.1f ps" $hold_worst]
close $handle
if {$hold_worst < $eco_hold_margin} {
    repair_hold $eco_hold_margin
}
detailed_placement
dict for {name value} $start_status {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $value 0]
    $inst setDoNotTouch [lindex $value 1]
}

set changed {}
foreach name [eco_changed_nets $block $start_nets] {
    if {![string match eco_wire_copy_* $name]} {
        lappend changed $name
    }
}
eco_write_list $build/eco_repair_nets.txt $changed
set is_changed [dict create]
foreach name $changed {
    dict set is_changed $name 1
}
dict for {name entry} $saved {
    lassign $entry copy_net copy
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $is_changed $name]} {
        odb::dbWire_destroy $copy
    } else {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $copy attach $net
    }
    odb::dbNet_destroy $copy_net
}
set handle [open $report a]
puts $handle "repair: [llength $changed] nets with new or changed pins"
close $handle
if {[llength $changed]} {
    set released [eco_route_nets $changed $build/eco_repair_drc.rpt]
    eco_write_list $build/eco_repair_released.txt $released
    drt::check_drc -output_file $build/eco_repair_drc.rpt
    if {[file size $build/eco_repair_drc.rpt] > 0} {
        error "eco: violations left after the repair's routing, see eco_repair_drc.rpt"
    }
} else {
    eco_write_list $build/eco_repair_released.txt {}
}
check_placement -verbose
global_connect
write_db $build/eco_repair.odb
eco_reports eco_repair
puts [exec cat $report]
