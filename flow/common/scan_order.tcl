# Scan chains put in clock-tree order, once the tree is built
# The placed stitch (scan_stitch.tcl) is made before the tree exists, so its links cross between
# leaves in both directions, and a link into a leaf that the clock reaches later needs hold buffers.
# Each chain keeps its flops, ports and clock, and only their order changes: a leaf's flops stay
# together, and the leaves run from the latest clock arrival at FF to the earliest.

source $::env(FLOW_DIR)/common/scan_nets.tcl

# Leaves that the clock reaches within this window of the latest leaf still left count as equally
# late, so the chain takes the nearest of them next. A link into a leaf up to this much later
# still holds on the flop's own clock-to-output delay.
set scan_order_window 2.0

proc scan_position {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Flops of one chain in their present order, from scan_in to scan_out, and the pin that the last one drives
proc scan_chain_flops {block port next_of first_of} {
    set in_port "scan_in\[$port\]"
    if {![dict exists $first_of $in_port]} {
        error "scan order: no flop behind $in_port"
    }
    set flops {}
    set inst [dict get $first_of $in_port]
    while {1} {
        lappend flops $inst
        if {[llength $flops] > 100000} {
            error "scan order: chain $port does not end"
        }
        if {![dict exists $next_of [$inst getName]]} {
            break
        }
        set inst [dict get $next_of [$inst getName]]
    }

    # Back from scan_out through buffers and inverters to the last flop. The tail is the input
    # nearest the flop whose cells on to the port serve scan_out alone, or none where the port's own
    # net has other loads. Repair after placement can drive the port through a functional inverter
    # of the flop's output, and that inverter must keep its input.
    set tail ""
    set shared 0
    set net [[$block findBTerm "scan_out\[$port\]"] getNet]
    while {1} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 1} {
            set shared 1
        }
        if {$driver eq ""} {
            error "scan order: scan_out\[$port\] has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master]} {
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "scan order: scan_out\[$port\] is driven through $master [$cell getName]"
        }
        if {!$shared} {
            set tail [$cell findITerm A]
        }
        set net [[$cell findITerm A] getNet]
    }
    if {$cell ne [lindex $flops end]} {
        error "scan order: chain $port ends on [$cell getName], not on [[lindex $flops end] getName]"
    }
    list $flops $tail
}

# Sum of the distances between linked flops, in um
proc scan_chain_length {flops} {
    set length 0
    set from [scan_position [lindex $flops 0]]
    foreach inst [lrange $flops 1 end] {
        set to [scan_position $inst]
        incr length [scan_distance $from $to]
        set from $to
    }
    expr {[ord::dbu_to_microns $length]}
}

# Links into a leaf that the clock reaches later than the window allows
proc scan_late_links {flops leaf_arrival window} {
    set count 0
    set previous ""
    foreach inst $flops {
        set arrival [dict get $leaf_arrival [[[$inst findITerm CLK] getNet] getName]]
        if {$previous ne "" && $arrival > $previous + $window} {
            incr count
        }
        set previous $arrival
    }
    return $count
}

# Nearest flop first, from a given place
proc scan_nearest_order {flops from} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set distance [scan_distance $from [scan_position [lindex $flops $index]]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inst [lindex $flops $best]
        lappend order $inst
        set from [scan_position $inst]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Scan inputs whose hold slack, at the worst corner, is below the repair's margin
proc scan_inputs_short_of_hold {flops_of margin} {
    set count 0
    dict for {clock flops} $flops_of {
        foreach inst $flops {
            set input [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
            if {[get_property $input slack_min] < $margin} {
                incr count
            }
        }
    }
    return $count
}

set block [ord::get_db_block]
set flops_of [scan_flops_by_clock $block]
set first_stages [synchronizer_first_stages $flops_of $sync_first_stages $async_inputs]
puts "scan order: [dict size $first_stages] synchronizer first stages kept off chain ends"

# Present links, from the flop or port behind each scan input
set next_of {}
set first_of {}
dict for {clock flops} $flops_of {
    foreach inst $flops {
        set source [data_source [$inst findITerm SI]]
        if {[lindex $source 0] eq "flop"} {
            dict set next_of [[lindex $source 1] getName] $inst
        } elseif {[lindex $source 0] eq "port"} {
            dict set first_of [lindex $source 1] $inst
        }
    }
}

# Clock arrival of every leaf at FF, the mean of its flops
set arrival_sum {}
set arrival_count {}
dict for {clock flops} $flops_of {
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set arrival [clock_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] FF]
        dict incr arrival_count $leaf
        if {[dict exists $arrival_sum $leaf]} {
            dict set arrival_sum $leaf [expr {[dict get $arrival_sum $leaf] + $arrival}]
        } else {
            dict set arrival_sum $leaf $arrival
        }
    }
}
set leaf_arrival {}
dict for {leaf sum} $arrival_sum {
    dict set leaf_arrival $leaf [expr {$sum / [dict get $arrival_count $leaf]}]
}

set short_before [scan_inputs_short_of_hold $flops_of $hold_margin]

foreach chain_spec $scan_chains {
    lassign $chain_spec clock count first_port
    for {set port $first_port} {$port < $first_port + $count} {incr port} {
        lassign [scan_chain_flops $block $port $next_of $first_of] flops tail
        foreach inst $flops {
            if {[lsearch -exact [dict get $flops_of $clock] $inst] < 0} {
                error "scan order: [$inst getName] on chain $port is not clocked by $clock"
            }
        }

        # Leaves of this chain
        set members {}
        foreach inst $flops {
            dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set centers {}
        dict for {leaf insts} $members {
            set sum_x 0
            set sum_y 0
            foreach inst $insts {
                lassign [scan_position $inst] x y
                incr sum_x $x
                incr sum_y $y
            }
            dict set centers $leaf [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
        }

        # Latest leaves first, the nearest of those within the window next, from where the chain starts now
        set order {}
        set from [scan_position [lindex $flops 0]]
        set left [dict keys $members]
        while {[llength $left]} {
            set latest [tcl::mathfunc::max {*}[lmap leaf $left {dict get $leaf_arrival $leaf}]]
            set best ""
            set best_distance ""
            foreach leaf $left {
                if {[dict get $leaf_arrival $leaf] < $latest - $scan_order_window} {
                    continue
                }
                set distance [scan_distance $from [dict get $centers $leaf]]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            set leaf_order [scan_nearest_order [dict get $members $best] $from]
            lappend order {*}$leaf_order
            set from [scan_position [lindex $leaf_order end]]
            set left [lsearch -all -inline -not -exact $left $best]
        }

        # Keep the last link off a synchronizer's first stage and off a register without reset,
        # taking the nearest register that may end the chain, in its own leaf where there is one
        set last [expr {[llength $order] - 1}]
        set swap_with $last
        while {$swap_with >= 0 && ![chain_end_allowed [lindex $order $swap_with] $first_stages $unreset_registers]} {
            incr swap_with -1
        }
        if {$swap_with < 0} {
            error "scan order: chain $port holds no register that may end it"
        }
        if {$swap_with != $last} {
            set moved [lindex $order $swap_with]
            set order [lreplace $order $swap_with $swap_with]
            lappend order $moved
            puts "scan order: chain $port ends on [$moved getName], moved from [expr {$last - $swap_with}] places before the end"
        }

        # Wiring: the net that fed the first flop, QN to SI along the new order, and the old tail pin
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set old_nets [lmap inst $flops {[$inst findITerm SI] getNet}]
        set net $head
        foreach inst $order {
            set input [$inst findITerm SI]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
            }
            set net [output_net [$inst findITerm QN]]
        }
        if {$tail eq ""} {
            drive_port "scan_out\[$port\]" $net
        } elseif {[$tail getNet] ne $net} {
            # The top keeps its port buffers as sized, so a port buffer is released only while its input moves.
            set tail_cell [$tail getInst]
            set kept [$tail_cell isDoNotTouch]
            $tail_cell setDoNotTouch 0
            lappend old_nets [$tail getNet]
            $tail disconnect
            $tail connect $net
            $tail_cell setDoNotTouch $kept
        }

        # Repair buffers left without a load go, back to the flop or port that fed them.
        foreach name [lsort -unique [lmap old $old_nets {$old getName}]] {
            set old [$block findNet $name]
            if {$old ne "NULL"} {
                drop_unloaded $old {BUF INV HB}
            }
        }

        puts [format "scan order: chain %d on %s, %d flops in %d leaves, %.0f um of links (was %.0f), %d links into a later leaf (was %d)" \
            $port $clock [llength $order] [dict size $members] [scan_chain_length $order] [scan_chain_length $flops] \
            [scan_late_links $order $leaf_arrival $scan_order_window] [scan_late_links $flops $leaf_arrival $scan_order_window]]
    }
}

estimate_parasitics -placement
puts "scan order: scan inputs short of the hold margin before repair, [scan_inputs_short_of_hold $flops_of $hold_margin] (placed order $short_before)"
