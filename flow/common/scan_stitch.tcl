# Scan stitching by location, after the first global placement
# scan_chains lists {clock count first_port}: the flops of that clock are cut into count
# chains from scan_in[first_port] onwards. A chain never ends on a synchronizer's first stage, nor on
# a register without reset (unreset_registers), whose output would leave scan_out unknown after reset.

set block [ord::get_db_block]

source $::env(FLOW_DIR)/common/scan_nets.tcl

set flops_of [scan_flops_by_clock $block]
set first_stages [synchronizer_first_stages $flops_of $sync_first_stages $async_inputs]
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off chain ends"

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains of one clock, cut into bands that run away from their pins and back
set die [$block getDieArea]
foreach chain_spec $scan_chains {
    lassign $chain_spec clock count first_port
    if {![dict exists $flops_of $clock]} {
        error "scan stitch: no flops on clock $clock"
    }
    set flops [dict get $flops_of $clock]

    # Bands run across the edge that holds this group's scan pins.
    set pin_box [[lindex [[$block findBTerm "scan_in\[$first_port\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set vertical_edge [expr {$pin_x <= [$die xMin] || $pin_x >= [$die xMax]}]
    set band_axis [expr {$vertical_edge ? 1 : 0}]
    set depth_axis [expr {1 - $band_axis}]
    set near_low [expr {$vertical_edge ? ($pin_x <= [$die xMin]) : ($pin_y <= [$die yMin])}]

    set placed {}
    foreach inst $flops {
        lappend placed [list {*}[center $inst] $inst]
    }
    set placed [lsort -integer -index $band_axis $placed]
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

        # Two lanes per band: out along the first, back along the second
        set band [lsort -integer -index $band_axis $band]
        set half [expr {[llength $band] / 2}]
        set out_lane [lsort -integer -index $depth_axis [lrange $band 0 [expr {$half - 1}]]]
        set back_lane [lsort -integer -decreasing -index $depth_axis [lrange $band $half end]]
        if {!$near_low} {
            set out_lane [lreverse $out_lane]
            set back_lane [lreverse $back_lane]
        }
        set order {}
        foreach item [concat $out_lane $back_lane] {
            lappend order [lindex $item 2]
        }

        # Keep the last link off a synchronizer's first stage and off a register without reset
        set last [expr {[llength $order] - 1}]
        set swap_with $last
        while {$swap_with >= 0 && ![chain_end_allowed [lindex $order $swap_with] $first_stages $unreset_registers]} {
            incr swap_with -1
        }
        if {$swap_with < 0} {
            error "scan stitch: chain [expr {$first_port + $chain}] holds no register that may end it"
        }
        if {$swap_with != $last} {
            set moved [lindex $order $swap_with]
            set order [lreplace $order $swap_with $swap_with]
            lappend order $moved
        }

        # Wiring: scan_in, QN to SI along the chain, scan_out
        set port [expr {$first_port + $chain}]
        set net [port_net "scan_in\[$port\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net [$inst findITerm QN]]
        }
        drive_port "scan_out\[$port\]" $net
        puts "scan stitch: chain $port on $clock, [llength $order] flops"
    }
}

# Chains of hardened blocks pass to their own ports
foreach {inst_name first_port} $block_chains {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "scan stitch: no block $inst_name"
    }
    for {set chain 0} {$chain < $block_chain_count} {incr chain} {
        set port [expr {$first_port + $chain}]
        set input [$inst findITerm "scan_in\[$chain\]"]
        set net [port_net "scan_in\[$port\]"]
        if {[$input getNet] ne $net} {
            $input connect $net
        }
        drive_port "scan_out\[$port\]" [output_net [$inst findITerm "scan_out\[$chain\]"]]
        puts "scan stitch: chain $port through $inst_name"
    }
}
