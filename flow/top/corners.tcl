# Libraries at the clock tree's corners, the database and the constraints
# Stages behind the tree repair hold at FF as well as SS, so they read both corners in one session.

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source $::env(LEVEL_DIR)/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Liberty, standard cells first for the ps time unit
# The dump buffer has a typical view only, which serves both corners. Each slice has a view a corner.
define_corners {*}$clock_corners
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $clock_corners {
    foreach vt $vt_list {
        foreach {group date} $lib_dates {
            set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
            if {![file exists $file]} {
                set file $file.gz
            }
            read_liberty -corner $corner $file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
}
read_db $design_input
set block [ord::get_db_block]

# Constraints, read again once the tree is built
# A constraint that matches nothing is an error here, not a warning.
proc read_constraints {} {
    with_output_to_variable sdc_text {read_sdc $::env(SDC)}
    puts $sdc_text
    foreach line [split $sdc_text "\n"] {
        if {[regexp -nocase {not found|does nothing|is empty} $line]} {
            error "constraints: $line"
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
read_constraints

# Wire values
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold repair with the fetch inputs opened
# The fetch pin nets are kept free of repeaters, which legalization would carry far over a
# slice. Their registers need hold delay like every port register, so the nets are opened for
# hold repair alone, whose buffers stand at the register end, and closed again after it.
proc repair_hold {margin} {
    set fetch_inputs [get_nets -of_objects [get_ports fetch_in*]]
    unset_dont_touch $fetch_inputs
    repair_timing -hold -hold_margin $margin
    set_dont_touch [get_nets -of_objects [get_ports fetch_*]]
}

# Electrical repair, with the scan enable's net buffered as well where the layout tool can
# Under case analysis the timer gives the scan enable's nets the slews of a constant: 84 ps at
# u_slice2/scan_en in run 23, where sign-off, which judges slew on every net whatever its mode,
# read 353 ps against the slice view's limit of 272, and 83 scan-flop enables over 320 ps. The
# case analysis is lifted for the repair, so that it sees those slews, and set again after it.
proc repair_electrical {args} {
    global case_held_ports
    foreach {port value} $case_held_ports {
        unset_case_analysis [get_ports $port]
    }
    if {[info commands hook_repair_design] ne ""} {
        hook_repair_design {*}$args
    } else {
        repair_design {*}$args
    }
    foreach {port value} $case_held_ports {
        set_case_analysis $value [get_ports $port]
    }
}
