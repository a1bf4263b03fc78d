# Scan stitching by location, after the first global placement
# scan_chains lists {clock count first_port}: the flops of that clock are cut into count
# chains from scan_in[first_port] onwards. A chain never ends on a synchronizer's first stage, nor on
# a register without reset (unreset_registers), whose output would leave scan_out unknown after reset.

set block [ord::get_db_block]

proc port_net {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $port_name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $port connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Drive an output port from this net, dropping the constant that the RTL tied it to
# Synthesis may have put buffers between the tie cell and the port. A net left with no load is
# removed with its driver, back through such buffers to the tie cell.
proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
        $port disconnect
        drop_unloaded $old
    }
    # A net that keeps the port's name would be the port itself in the written netlist.
    set namesake [$block findNet $port_name]
    if {$namesake ne "NULL" && $namesake ne $net} {
        $namesake rename "${port_name}_tied"
    }
    $port connect $net
}

proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        if {[llength $iterms] > 1} {
            return
        }
        if {[llength $iterms] == 0} {
            odb::dbNet_destroy $net
            return
        }
        set driver [[lindex $iterms 0] getInst]
        set master [[$driver getMaster] getName]
        if {![[lindex $iterms 0] isOutputSignal] || !([string match TIE* $master] || [string match BUF* $master])} {
            return
        }
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop or port that drives a data pin, through buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port [$port getName]]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master]} {
            return [list flop $cell]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Flops by clock
set flops_of {}
set clock_of {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source $inst]
    if {$clock eq ""} {
        error "scan stitch: no clock port found behind [$inst getName]"
    }
    dict lappend flops_of $clock $inst
    dict set clock_of [$inst getName] $clock
}

# First stages of synchronizers: by name, or fed straight from another clock or an asynchronous input
set first_stages {}
foreach inst [$block getInsts] {
    if {![dict exists $clock_of [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set first 0
    foreach pattern $sync_first_stages {
        if {[string match $pattern $name]} {
            set first 1
        }
    }
    set source [data_source [$inst findITerm D]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $async_inputs} {
        set first 1
    }
    if {[lindex $source 0] eq "flop" && [dict get $clock_of [[lindex $source 1] getName]] ne [dict get $clock_of $name]} {
        set first 1
    }
    if {$first} {
        dict set first_stages $name 1
    }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages kept off chain ends"

proc chain_end_allowed {inst first_stages unreset_registers} {
    set name [$inst getName]
    if {[dict exists $first_stages $name]} {
        return 0
    }
    foreach pattern $unreset_registers {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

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
