# Scan chain nets, clocks and chain-end rules, shared by the placed stitch and the order after the tree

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

# A net left with no load goes with its driver, back through the kinds of cell listed
# The placed stitch follows tie cells and buffers only, so it leaves the hold buffers that synthesis
# put between the tie cell and the slice's scan outputs. Dropping them too would move every placed cell.
proc drop_unloaded {net {kinds {TIE BUF}}} {
    set pattern "^([join $kinds |])"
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
        if {![[lindex $iterms 0] isOutputSignal] || ![regexp $pattern $master]} {
            return
        }
        set next "NULL"
        if {![string match TIE* $master]} {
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

# Flops by the clock port behind them
proc scan_flops_by_clock {block} {
    set flops_of {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source $inst]
        if {$clock eq ""} {
            error "scan chains: no clock port found behind [$inst getName]"
        }
        dict lappend flops_of $clock $inst
    }
    return $flops_of
}

# First stages of synchronizers: by name, or fed straight from another clock or an asynchronous input
proc synchronizer_first_stages {flops_of name_patterns async_inputs} {
    set clock_of {}
    dict for {clock flops} $flops_of {
        foreach inst $flops {
            dict set clock_of [$inst getName] $clock
        }
    }
    set first_stages {}
    dict for {clock flops} $flops_of {
        foreach inst $flops {
            set name [$inst getName]
            set first 0
            foreach pattern $name_patterns {
                if {[string match $pattern $name]} {
                    set first 1
                }
            }
            set source [data_source [$inst findITerm D]]
            if {[lindex $source 0] eq "port" && [lindex $source 1] in $async_inputs} {
                set first 1
            }
            if {[lindex $source 0] eq "flop" && [dict get $clock_of [[lindex $source 1] getName]] ne $clock} {
                set first 1
            }
            if {$first} {
                dict set first_stages $name 1
            }
        }
    }
    return $first_stages
}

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
