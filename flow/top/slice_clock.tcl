# Slices' clock pins, delayed so that each slice's mean register meets the top's mean register
# The tree builder balances a slice by the latest register of its view (349 ps at SS), which
# left the slices' registers 56 ps ahead of the top's in run 19. The slice's insertion delay here
# is its mean register, measured on the slice's own layout with an ideal edge at its pin (written
# beside the views), plus what the pin's slew adds, read from the view's clock tree path. Each
# pin is then delayed by a chain of buffers whose last cell is chosen among several sizes and
# both flavours. One BUFx12f is a step of 19 ps, and whole steps left two slices 25 ps ahead of
# the top's registers in run 25. The choice of the last cell brings each within a few ps.

proc view_clock_tree_rise {text kind} {
    set path [format {timing_type : %s_clock_tree_path;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $path $text -> template values]
        || ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template] $text -> index]} {
        error "slice clock: no $kind clock tree path in the slice's view"
    }
    list [split $index ,] [split $values ,]
}
set view [open $::env(BLOCK_VIEWS)/ce_slice_SS.lib]
lassign [view_clock_tree_rise [read $view] max] view_slews view_delays
close $view
set view [open $::env(BLOCK_VIEWS)/ce_slice_SS_insertion.txt]
if {![regexp {clk insertion ([0-9.]+) ps} [read $view] -> slice_insertion]} {
    error "slice clock: no insertion delay in the slice's SS insertion file"
}
close $view

# Insertion delay of a slice whose clock pin has this slew, by the view's table
proc slice_insertion_at {slew} {
    global view_slews view_delays slice_insertion
    set last [expr {[llength $view_slews] - 1}]
    for {set i 0} {$i < $last && $slew > [lindex $view_slews [expr {$i + 1}]]} {incr i} {}
    set i [expr {min($i, $last - 1)}]
    lassign [lrange $view_slews $i [expr {$i + 1}]] low high
    lassign [lrange $view_delays $i [expr {$i + 1}]] low_delay high_delay
    set delay [expr {$low_delay + ($high_delay - $low_delay) * ($slew - $low) / ($high - $low)}]
    expr {$slice_insertion + $delay - [lindex $view_delays 0]}
}

proc slice_register_arrival {pin} {
    expr {[clock_arrival $pin SS] + [slice_insertion_at [get_property $pin slew_max]]}
}

proc top_register_mean {corner} {
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
            continue
        }
        lappend arrivals [clock_arrival $pin $corner]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Wires of a changed chain: estimated at the tree stage, kept as extracted after routing, where
# only the new cell's delay and pin load change
proc slice_clock_wires {} {
    if {$::slice_clock_estimate} {
        estimate_parasitics -placement
    }
}

# The last buffer of a chain takes the cell that brings the slice nearest the target.
proc slice_delay_choose {buffer pin target} {
    global slice_delay_cells
    set best ""
    foreach cell $slice_delay_cells {
        replace_cell $buffer $cell
        slice_clock_wires
        set error [expr {[slice_register_arrival $pin] - $target}]
        if {$best eq "" || abs($error) < abs($best_error)} {
            set best $cell
            set best_error $error
        }
    }
    replace_cell $buffer $best
    slice_clock_wires
    return $best_error
}

# The delay buffer that drives a slice's clock pin, or "" when the tree drives it
proc slice_delay_last {slice} {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $slice/clk]] -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[string match ${slice}_clock_delay* [get_full_name $cell]]} {
            return $cell
        }
    }
    return ""
}

# Every slice within the tolerance of the top's mean register at SS, where a chain can reach it
proc balance_slice_clocks {stage} {
    global block blocks slice_delay_buffer slice_clock_tolerance
    set top_mean [top_register_mean SS]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $blocks} {
            lappend slices [$inst getName]
        }
    }
    foreach slice [lsort $slices] {
        set pin [get_pins $slice/clk]
        set last [slice_delay_last $slice]
        set added 0
        set error [expr {[slice_register_arrival $pin] - $top_mean}]
        while {abs($error) > $slice_clock_tolerance && $added < 8} {
            # Another cell for the last buffer first, and only if none closes the gap one more buffer
            if {$last ne ""} {
                set error [slice_delay_choose $last $pin $top_mean]
                if {abs($error) <= $slice_clock_tolerance || $error > 0} {
                    break
                }
                replace_cell $last $slice_delay_buffer
            } elseif {$error > 0} {
                break
            }
            set last [insert_buffer -buffer_cell $slice_delay_buffer -load_pins $pin \
                -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay]
            incr added
            slice_clock_wires
            set error [expr {[slice_register_arrival $pin] - $top_mean}]
            if {$error >= -$slice_clock_tolerance} {
                set error [slice_delay_choose $last $pin $top_mean]
            }
        }
        puts [format "slice clock, %s: %s/clk at %.1f ps at SS (slew %.1f ps), driven by %s, %d buffers added;\
            registers %+.1f ps from the top's mean of %.1f ps (insertion %.1f ps)" $stage $slice [clock_arrival $pin SS] \
            [get_property $pin slew_max] [expr {$last eq "" ? "the tree" : [get_property $last ref_name]}] $added \
            $error $top_mean [expr {[slice_register_arrival $pin] - [clock_arrival $pin SS]}]]
    }
    foreach net [$block getNets] {
        if {[string match u_slice*_clock_delay* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
}
