# Procedures that the ECO stages share

proc eco_write_list {file items} {
    set handle [open $file w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}

proc eco_read_list {file} {
    set handle [open $file]
    set items {}
    foreach line [split [read $handle] "\n"] {
        if {$line ne ""} {
            lappend items $line
        }
    }
    close $handle
    return $items
}

# Each net's pins as instance/pin names, for finding the nets that an edit touched
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc eco_net_pins_all {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins [$net getName] [eco_net_pins $net]
        }
    }
    return $pins
}

proc eco_changed_nets {block start_pins} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_net_pins $net]} {
            lappend changed $name
        }
    }
    return [lsort $changed]
}

# New cells and registers, in the order they were made
set ::eco_cells {}
set ::eco_registers {}
proc eco_new_cells {} {
    return $::eco_cells
}
proc eco_new_registers {} {
    return $::eco_registers
}

# A new net takes its name with _net added, so that no net shares its name with the cell that
# drives it, which a Verilog netlist can't hold.
proc eco_net {name} {
    set block [ord::get_db_block]
    if {[string match "*dbNet*" $name]} {
        return $name
    }
    set name ${name}_net
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A cell with its pins on nets, given as net objects or as names of nets made here
proc eco_cell {name master connections} {
    set block [ord::get_db_block]
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no cell $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name exists already"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect [eco_net $net]
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
            $iterm connect [$block findNet VDD]
        } elseif {$type eq "GROUND"} {
            $iterm connect [$block findNet VSS]
        }
    }
    lappend ::eco_cells $name
    return $inst
}

# The register's name as synthesis of the patched RTL gives it, so that equivalence pairs it
proc eco_register_name {prefix} {
    set handle [open $::env(ECO_SYNTH)]
    set text [read $handle]
    close $handle
    set names [regexp -all -inline "\\\\[string map {[ \\[ ] \\]} $prefix]\\\$\[^ \]*" $text]
    if {[llength $names] != 1} {
        error "eco: $prefix names [llength $names] registers in $::env(ECO_SYNTH)"
    }
    # Named as the database names the other registers, with brackets escaped
    return [string map {[ \\[ ] \\]} [string range [lindex $names 0] 1 end]]
}

# A scan flop whose clock and scan pins the clock and scan step connects
proc eco_register {name next output {master SDFHx1_ASAP7_75t_R}} {
    eco_cell $name $master [list D $next QN $output]
    lappend ::eco_registers $name
}

# A register's next value through a new two-input gate: the register's D net on A, the new
# term on B
proc eco_insert_gate {register master term output} {
    set block [ord::get_db_block]
    set d [[$block findInst $register] findITerm D]
    set old [$d getNet]
    $d disconnect
    set gate [string map {eco_ eco_gate_} $output]
    eco_cell $gate $master [list A $old B $term Y $output]
    $d connect [eco_net $output]
    eco_anchor $gate [[$d getInst] getName] $::eco_answer_offset
}
# A register's next value ORed with A1 AND A2 in an AO21, the register's D net on B
proc eco_insert_ao21 {register a1 a2 output} {
    set block [ord::get_db_block]
    set d [[$block findInst $register] findITerm D]
    set old [$d getNet]
    $d disconnect
    set gate [string map {eco_ eco_gate_} $output]
    eco_cell $gate AO21x2_ASAP7_75t_R [list A1 $a1 A2 $a2 B $old Y $output]
    $d connect [eco_net $output]
    eco_anchor $gate [[$d getInst] getName] $::eco_answer_offset
}
proc eco_insert_or {register term output} {
    eco_insert_gate $register OR2x2_ASAP7_75t_R $term $output
}
proc eco_insert_and {register term output} {
    eco_insert_gate $register AND2x4_ASAP7_75t_R $term $output
}

# Centre of an instance pin in DBU
proc eco_pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A cell that serves one register or one other cell goes next to it
set ::eco_anchors [dict create]
proc eco_anchor {name anchor {dx 0}} {
    dict set ::eco_anchors $name [list $anchor $dx]
}

# Each new cell goes next to its anchor, or else to the mean of its partners' pins. New partners
# count from the place that the previous pass gave them, and a new cell that has none yet is left
# for the next pass.
proc eco_place_near_partners {passes} {
    set block [ord::get_db_block]
    set placed [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach name $::eco_cells {
            set inst [$block findInst $name]
            if {[dict exists $::eco_anchors $name]} {
                lassign [dict get $::eco_anchors $name] anchor dx
                if {[lsearch -exact $::eco_cells $anchor] >= 0 && ![dict exists $placed $anchor]} {
                    continue
                }
                set anchor_inst [$block findInst $anchor]
                if {$anchor_inst eq "NULL"} {
                    error "eco: no anchor $anchor for $name"
                }
                lassign [$anchor_inst getLocation] x y
                if {[string match "at *" $dx]} {
                    set x [expr {round([lindex $dx 1] * [$block getDbUnitsPerMicron])}]
                    if {[llength $dx] > 2} {
                        set y [expr {round([lindex $dx 2] * [$block getDbUnitsPerMicron])}]
                    }
                    set dx 0
                }
                $inst setLocation [expr {$x + round($dx * [$block getDbUnitsPerMicron])}] $y
                $inst setPlacementStatus PLACED
                dict set placed $name 1
                continue
            }
            set xs 0
            set ys 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set partner [$other getInst]
                    set partner_name [$partner getName]
                    if {$partner_name eq $name} {
                        continue
                    }
                    if {[lsearch -exact $::eco_cells $partner_name] >= 0 && ![dict exists $placed $partner_name]} {
                        continue
                    }
                    lassign [eco_pin_centre $other] x y
                    incr xs $x
                    incr ys $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
                $inst setPlacementStatus PLACED
                dict set placed $name 1
            }
        }
    }
    foreach name $::eco_cells {
        if {![dict exists $placed $name]} {
            error "eco: $name has no placed partner"
        }
    }
}

# Legal places for the new cells alone: fill comes out, every start cell is locked
proc eco_legalize {start_cells} {
    set block [ord::get_db_block]
    remove_fillers
    set status [dict create]
    foreach name $start_cells {
        set inst [$block findInst $name]
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    # Three sites free on each side of a new cell leave its pins room for access past the wires that
    # stay in place: with two, the router found no clean access to some AO21 and flop pins.
    set_placement_padding -instances [get_cells {eco_* u_regs.snapshot_*}] -left 3 -right 3
    detailed_placement
    dict for {name value} $status {
        [$block findInst $name] setPlacementStatus $value
    }
}

# Each new register on the clk leaf whose buffer is nearest to the new registers' centre, and on the
# scan chain through that leaf, behind the leaf's last flop in chain order, with that flop's scan
# enable. No existing flop changes chain.
proc eco_clock_and_scan {registers report} {
    set block [ord::get_db_block]
    set xs 0
    set ys 0
    foreach name $registers {
        lassign [eco_pin_centre [[$block findInst $name] findITerm CLK]] x y
        incr xs $x
        incr ys $y
    }
    set cx [expr {$xs / [llength $registers]}]
    set cy [expr {$ys / [llength $registers]}]

    # Nearest leaf buffer of clk
    set best {}
    set best_distance {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_clk [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [eco_pin_centre $iterm] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of clk"
    }
    set leaf $best

    # The leaf's flops in chain order: a flop's successor is the SI pin that its QN reaches
    # through buffers alone
    set leaf_flops [dict create]
    foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            dict set leaf_flops [$inst getName] 1
        }
    }
    set last {}
    foreach name [lsort [dict keys $leaf_flops]] {
        set next [eco_scan_successor [$block findInst $name]]
        if {$next ne "" && ![dict exists $leaf_flops [[$next getInst] getName]]} {
            set last $name
            set last_next $next
            break
        }
    }
    if {$last eq ""} {
        error "eco: leaf [$leaf getName] has no end of a chain segment"
    }
    set last_inst [$block findInst $last]
    set scan_enable [[$last_inst findITerm SE] getNet]

    # The segment's tail moves behind the new registers
    set tail_pin $last_next
    if {$tail_pin eq ""} {
        error "eco: the chain behind $last ends in no SI pin"
    }
    set into [$tail_pin getNet]
    set previous $into
    foreach name $registers {
        set inst [$block findInst $name]
        [$inst findITerm CLK] connect $leaf
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail_pin disconnect
    $tail_pin connect $previous

    set handle [open $report a]
    puts $handle "clock leaf: [$leaf getName], buffer [expr {$best_distance / 1000.0}] um from the new registers' centre"
    puts $handle "scan: [llength $registers] registers behind $last, ahead of [[$tail_pin getInst] getName]/SI"
    close $handle
}

# The SI pin that a flop's QN reaches, directly or through buffers, or "" when there is none or
# more than one
proc eco_scan_successor {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $iterm
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match BUF* $master] || [string match HB* $master]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

# Routing of the given nets alone. Every other net with a wire is held as special wires of the same
# shapes, which the router treats as fixed, and gets its own wire back at the end. A held net that
# the router names in a violation that it can't clear is given back and routed too, up to three
# passes. Returns the nets routed besides the given ones.
proc eco_route_nets {nets drc_report} {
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
        detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -via_in_pin_bottom_layer M1 \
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
        foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
            if {[dict exists $held $name]} {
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
                            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                                dict set blocking $name 1
                            }
                        }
                    }
                }
            }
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

proc eco_release_net {net wire} {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
}

# Extraction and the stage's reports
proc eco_reports {stage} {
    global platform
    set build $::env(BUILD_DIR)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$stage.spef
    read_spef $build/$stage.spef
    timing_report $build/${stage}_report.txt "$stage, extracted"
    clock_report $build/${stage}_clock.txt
    path_report $build/${stage}_paths.txt
    report_design_area >> $build/${stage}_report.txt
}

# The net of a start register's buffer and inverter tree whose driver is nearest to an instance,
# with the number of inversions from the register's own output, so that a new load far from the
# register taps the tree near itself instead of loading the register.
proc eco_tree_tap {root near} {
    set block [ord::get_db_block]
    lassign [[$block findInst $near] getLocation] nx ny
    set best [list $root 0]
    set best_distance {}
    set frontier [list [list $root 0]]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net parity
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver ne ""} {
                lassign [eco_pin_centre $driver] x y
                set distance [expr {abs($x - $nx) + abs($y - $ny)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $net $parity]
                    set best_distance $distance
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [list [[[$iterm getInst] findITerm Y] getNet] $parity]
                } elseif {[string match INV* $master]} {
                    lappend next [list [[[$iterm getInst] findITerm Y] getNet] [expr {1 - $parity}]]
                }
            }
        }
        set frontier $next
    }
    return $best
}

# The long wires of the ECO on the upper signal layers, in each session that estimates, repairs
# or routes them
proc eco_long_net_layers {} {
    global eco_long_layers
    if {[info commands hook_net_layers] eq ""} {
        error "eco: no way to keep the long nets' layers"
    }
    set nets [get_nets [eco_read_list $::env(BUILD_DIR)/eco_long_nets.txt]]
    hook_net_layers $nets $eco_long_layers
}
set eco_long_layers M4-M7
