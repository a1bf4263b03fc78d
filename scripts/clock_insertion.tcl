# Clock arrival at every register, SRAM and block clock pin of one level and corner

set prefix CLOCK
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set excluded_ports [setting FLAT_EXCLUDED_PORTS scan_en]

# Arrival of a clock edge at a pin, midway between early and late, counted from that edge at the source. An empty
# result means that the edge reaches the pin with neither or both transitions.
proc edge_arrival {pin clock edge} {
    lassign [captured [list report_arrival -digits 6 $pin] 0] code message text
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set name [get_name $clock]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> found found_mark rise_early rise_late \
                fall_early fall_late] && $found eq $name && $found_mark eq $mark} {
            set times {}
            foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
                if {[string is double -strict $early] && [string is double -strict $late]} {
                    lappend times [expr {($early + $late) / 2.0}]
                }
            }
            if {[llength $times] != 1} {
                return ""
            }
            set origin [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
            return [format %.3f [expr {[lindex $times 0] - $origin}]]
        }
    }
    return ""
}

proc owner {name} {
    expr {[in_block $name] ? [lindex [split $name /] 0] : "-"}
}

# Registers on port paths
# A register belongs to a port path when a data input reaches it or it drives an output. Clock inputs and the
# excluded ports (the scan enable) are left out. At a block's instance pins this marks the registers on both sides.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
proc mark_port_registers {pins kind} {
    foreach pin $pins {
        set name [get_full_name $pin]
        set port [lindex [split $name /] end]
        if {[lsearch -exact $::clock_sources $name] >= 0 || [lsearch -exact $::excluded_ports $port] >= 0
            || $port eq $::block_clock} {
            continue
        }
        set cells [concat [get_fanout -from $pin -flat -endpoints_only -only_cells] \
                       [get_fanin -to $pin -flat -startpoints_only -only_cells]]
        foreach cell $cells {
            set name [get_full_name $cell]
            if {![dict exists $::port_cells $name] || $kind ni [dict get $::port_cells $name]} {
                dict lappend ::port_cells $name $kind
            }
        }
    }
}
set port_cells {}
mark_port_registers [get_ports *] port
foreach block $blocks {
    mark_port_registers [get_pins -of_objects [get_cells $block]] boundary
}
stamp port_registers

# Clock pins
# Macros (every cell that is not a standard cell) are reported as SRAM clock pins, apart from the registers.
set clocked {}
foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} {
        continue
    }
    result clock [get_name $clock] [format %.3f [get_property $clock period]]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set kind [expr {[string match *_ASAP7_75t_* [get_property $cell ref_name]] ? "register" : "sram"}]
            set cell [get_full_name $cell]
            set role [expr {[dict exists $port_cells $cell] ? [join [dict get $port_cells $cell] ,] : "-"}]
            set arrival [edge_arrival $pin $clock $edge]
            if {$arrival eq ""} {
                result unclocked [get_name $clock] $name
                continue
            }
            dict set clocked $name 1
            result pin [get_name $clock] $kind [owner $name] $role $arrival $name
        }
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        result unclocked - [get_full_name $pin]
    }
}
stamp clock_pins

# Clock roots
# Neither a clock port nor a block's clock pin is a node with an arrival of its own, so each is taken at the first
# cells that its net reaches. A port's net is found by the port's name.
proc root_arrival {net} {
    set times {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        foreach clock [all_clocks] {
            set arrival [edge_arrival $pin $clock rise]
            if {$arrival ne ""} {
                lappend times $arrival
            }
        }
    }
    if {![llength $times]} {
        return none
    }
    format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        result root [get_name $clock] [get_full_name $source] [root_arrival [get_nets -quiet [get_full_name $source]]]
    }
}
foreach block $blocks {
    result root - $block/$block_clock [root_arrival [get_nets -quiet $block/$block_clock]]
}
stamp roots

finish 0
