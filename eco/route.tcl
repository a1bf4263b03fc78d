# Held-wire routing for a metal-only ECO: only the given nets are routed, every other wire stays

# Every other net with a wire is held as special wires of the same shapes, which the router treats
# as fixed, and gets its own wire back at the end. A held net that the router names in a violation
# that it can't clear is given back and routed too, over up to seven passes. The caller has the
# level's routed database open and sets the level's routing layers (M1 to M7 at the top, M1 to M5
# in the slice). Nets that are keys of the dictionary never are held to the end: a violation that only one of them could
# clear stops the routing with its place. Returns the held nets that were routed again besides the
# given ones.
proc eco_route_nets {nets drc_report {bottom_layer M1} {top_layer M7} {never {}}} {
    set block [ord::get_db_block]
    set route [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        dict set route $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set held [dict create]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $route $name]} {
            continue
        }
        set special_wire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        dict set held $name $wire
    }
    puts "eco: [dict size $held] nets held, [dict size $route] routed"

    # The first passes stop early: a violation against a held wire can only clear once that net
    # is routed again, so the router's later iterations would spend their time on it in vain.
    global_route -allow_congestion
    set released {}
    set passes 7
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set iterations [expr {$pass < $passes - 1 ? 12 : 64}]
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -via_in_pin_bottom_layer M1 \
            -via_in_pin_top_layer M1 -droute_end_iter $iterations -output_drc $drc_report -verbose 1
        set handle [open $drc_report]
        set violations [read $handle]
        close $handle
        if {$violations eq "" || $pass == $passes} {
            break
        }
        # Held nets in a violation are routed again, and routed nets in one start afresh.
        set blocking {}
        set again {}
        set kept {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
            if {[dict exists $held $name] && [dict exists $never $name]} {
                dict set kept $name 1
            } elseif {[dict exists $held $name]} {
                dict set blocking $name 1
            } elseif {[dict exists $route $name] || [lsearch -exact $released $name] >= 0} {
                dict set again $name 1
            }
        }
        # A violation between two routed nets that outlasts a fresh start sits at a pin crowded by
        # held wires, and clears only when the wires around it can move too. From the second pass,
        # when few violations are left, held nets within 0.3 um of one are routed again as well, and
        # within 1 um of one that outlasts the long sixth pass.
        set boxes {}
        set units [$block getDbUnitsPerMicron]
        set reach [expr {$pass < $passes - 1 ? 0.3 : 1.0}]
        foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violations] {
            lappend boxes [list [expr {round(($x0 - $reach) * $units)}] [expr {round(($y0 - $reach) * $units)}] \
                [expr {round(($x1 + $reach) * $units)}] [expr {round(($y1 + $reach) * $units)}]]
        }
        if {$pass >= 2 && [llength $boxes] <= 40} {
            dict for {name wire} $held {
                foreach special_wire [[$block findNet $name] getSWires] {
                    foreach box [$special_wire getWires] {
                        foreach area $boxes {
                            lassign $area x0 y0 x1 y1
                            if {![dict exists $never $name] && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                                dict set blocking $name 1
                            }
                        }
                    }
                }
            }
        }
        if {[dict size $kept] && ![dict size $blocking] && ![dict size $again]} {
            error "eco: only held nets that may not be routed again are in the violations: [dict keys $kept], see $drc_report"
        }
        puts "eco: pass $pass routes held nets again: [dict keys $blocking]"
        puts "eco: pass $pass starts afresh on: [dict keys $again]"
        foreach name [dict keys $blocking] {
            eco_release_net [$block findNet $name] [dict get $held $name]
            odb::dbWire_destroy [[$block findNet $name] getWire]
            dict unset held $name
            lappend released $name
        }
        foreach name [dict keys $again] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -allow_congestion
    }
    dict for {name wire} $held {
        eco_release_net [$block findNet $name] $wire
    }
    return $released
}

# A held net's own wire back in place of its special wires
proc eco_release_net {net wire} {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
}

