# Spare cells, placed after global placement
# The standard-cell area is cut into squares of spare_pitch. Each square that holds functional cells
# gets one group of spares next to the cell nearest its centroid, and a second group next to its
# control registers where it holds at least spare_control_least of them. Gate inputs go to the
# group's tie cells and outputs stay open. The flops are scan flops on the clock of the nearest
# register, each spliced into the chain just before a register of that clock, so that a flop taken
# into use by a metal-only change is already clocked and scanned.

set design_input $::env(BUILD_DIR)/place.odb
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/scan_nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc functional_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc name_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cells, registers and control registers by square
set pitch [dbu $spare_pitch]
set core [$block getCoreArea]
set cells_of {}
set control_of {}
set flops {}
set flop_clock {}
dict for {clock members} [scan_flops_by_clock $block] {
    foreach inst $members {
        dict set flop_clock [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {![functional_cell $inst]} {
        continue
    }
    lassign [cell_center $inst] x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend cells_of $key [list $x $y $inst]
    if {[dict exists $flop_clock [$inst getName]]} {
        lappend flops [list $x $y $inst]
        if {[name_matches [$inst getName] $spare_control]} {
            dict lappend control_of $key [list $x $y $inst]
        }
    }
}

# Pin lanes of the macros: the rows in front of each macro's pin edge, spare_pin_lane deep
# In release 1.3's first top, groups stood in the lanes of the dump buffer's pin edges, and the
# router left 117 violations there, on M6 beside the macro pins.
set lanes {}
set lane_depth [dbu [expr {[info exists spare_pin_lane] ? $spare_pin_lane : 0.0}]]
foreach inst [$block getInsts] {
    if {$lane_depth == 0 || [[$inst getMaster] getName] ni $macros} {
        continue
    }
    set box [$inst getBBox]
    set pins_x0 [$box xMax]
    set pins_y0 [$box yMax]
    set pins_x1 [$box xMin]
    set pins_y1 [$box yMin]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
        set pins_y0 [expr {min($pins_y0, [$pin yMin])}]
        set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
        set pins_y1 [expr {max($pins_y1, [$pin yMax])}]
    }
    if {$pins_x1 - $pins_x0 < $pins_y1 - $pins_y0} {
        if {$pins_x0 - [$box xMin] < [$box xMax] - $pins_x1} {
            lappend lanes [list [expr {[$box xMin] - $lane_depth}] $pins_y0 [$box xMin] $pins_y1]
        } else {
            lappend lanes [list [$box xMax] $pins_y0 [expr {[$box xMax] + $lane_depth}] $pins_y1]
        }
    } elseif {$pins_y0 - [$box yMin] < [$box yMax] - $pins_y1} {
        lappend lanes [list $pins_x0 [expr {[$box yMin] - $lane_depth}] $pins_x1 [$box yMin]]
    } else {
        lappend lanes [list $pins_x0 [$box yMax] $pins_x1 [expr {[$box yMax] + $lane_depth}]]
    }
}
puts "spares: [llength $lanes] macro pin lanes kept free of groups"

proc in_lane {lanes x y} {
    foreach lane $lanes {
        lassign $lane x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The functional cell nearest the centroid of a set of places, outside the pin lanes
proc anchor {places lanes} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    set count [llength $places]
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    set best ""
    set best_distance 0
    foreach place $places {
        if {[in_lane $lanes [lindex $place 0] [lindex $place 1]]} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $center_x) + abs([lindex $place 1] - $center_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    return $best
}

set anchors {}
foreach key [lsort -dictionary [dict keys $cells_of]] {
    set place [anchor [dict get $cells_of $key] $lanes]
    if {$place ne ""} {
        lappend anchors $place
    }
    if {[dict exists $control_of $key] && [llength [dict get $control_of $key]] >= $spare_control_least} {
        set place [anchor [dict get $control_of $key] $lanes]
        if {$place ne ""} {
            lappend anchors $place
        }
    }
}
set group_count [llength $anchors]
puts "spares: [dict size $cells_of] squares of $spare_pitch um hold functional cells, $group_count groups"
if {$group_count != $spare_groups} {
    error "spares: the grid gives $group_count groups, the plan has $spare_groups"
}

# Registers of the nearest clock to a place, nearest first
proc nearest_flops {flops flop_clock x y count clock} {
    set ranked {}
    foreach flop $flops {
        lassign $flop flop_x flop_y inst
        lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
    }
    set ranked [lsort -integer -index 0 $ranked]
    if {$clock eq ""} {
        return [lindex $ranked 0 1]
    }
    set found {}
    foreach item $ranked {
        if {[dict get $flop_clock [[lindex $item 1] getName]] eq $clock} {
            lappend found [lindex $item 1]
            if {[llength $found] == $count} {
                break
            }
        }
    }
    return $found
}

proc make_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "spares: cannot create net $name"
    }
    return $net
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Groups
# The cells of a group start in two rows beside the anchor; legalizing then finds them free sites.
set row_step [dbu $row_height]
set spares {}
set beside {}
set spliced 0
set domains {}
set index 0
foreach place $anchors {
    lassign $place anchor_x anchor_y anchor_inst
    set group [format "spare_g%02d" $index]
    incr index

    set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${group}_tielo]
    set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${group}_tiehi]
    set low_net [make_net ${group}_low]
    set high_net [make_net ${group}_high]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    set members [list $low $high]

    set flop_clock_name [dict get $flop_clock [[nearest_flops $flops $flop_clock $anchor_x $anchor_y 1 ""] getName]]
    foreach {kind master count} $spare_mix {
        if {$kind eq "flop"} {
            set targets [nearest_flops $flops $flop_clock $anchor_x $anchor_y $count $flop_clock_name]
        }
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind$number]
            if {$inst eq "NULL"} {
                error "spares: cannot create ${group}_$kind$number of $master"
            }
            lappend members $inst
            if {$kind ne "flop"} {
                set tie [expr {$kind in $spare_high_kinds ? $high_net : $low_net}]
                foreach pin [input_pins $inst] {
                    $pin connect $tie
                }
                continue
            }

            # Flop: D tied, clock and enable of the register it is spliced in front of
            set target [lindex $targets $number]
            [$inst findITerm D] connect $low_net
            [$inst findITerm CLK] connect [port_net $flop_clock_name]
            [$inst findITerm SE] connect [[$target findITerm SE] getNet]
            set scan_input [$target findITerm SI]
            set previous [$scan_input getNet]
            $scan_input disconnect
            [$inst findITerm SI] connect $previous
            set link [make_net ${group}_${kind}${number}_scan]
            [$inst findITerm QN] connect $link
            $scan_input connect $link
            dict set beside [$inst getName] $target
            incr spliced
            dict incr domains $flop_clock_name
        }
    }

    # A spare flop starts on the register that it is spliced in front of, so that the tree builder
    # takes it into that register's leaf cluster. Standing apart, the slice's 40 spare flops had
    # opened 83 leaves of their own and added 198 clock buffers.
    set row 0
    set offset 0
    foreach inst $members {
        set fence [$anchor_inst getGroup]
        if {[dict exists $beside [$inst getName]]} {
            set target [dict get $beside [$inst getName]]
            set fence [$target getGroup]
            set target_box [$target getBBox]
            $inst setLocation [$target_box xMin] [expr {[$target_box yMin] + $row_step}]
            lassign [cell_center $target] target_x target_y
            lappend spares [list $inst $target_x $target_y]
        } else {
            $inst setLocation [expr {$anchor_x + $offset}] [expr {$anchor_y + $row * $row_step}]
            set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            if {$row == 0 && $offset > [dbu 3.0]} {
                set row 1
                set offset 0
            }
            lappend spares [list $inst $anchor_x $anchor_y]
        }
        $inst setOrient R0
        $inst setPlacementStatus PLACED

        # A spare whose place lies in a fence (a port strip or a fetch stage) joins that fence,
        # which otherwise pushes it out, as far as the next rows outside.
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
    }
}

# Legal sites, then the spares stay where they are
detailed_placement
set farthest 0.0
foreach item $spares {
    lassign $item inst anchor_x anchor_y
    lassign [cell_center $inst] x y
    set farthest [expr {max($farthest, [microns [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]])}]
    $inst setPlacementStatus FIRM
    # Flops stay free for the tree builder, which stops at a flop that may not be touched.
    if {![regexp {_flop[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g[0-9]+_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d cells in %d groups, %d flops spliced into chains (%s), farthest %.2f um from its place" \
    [llength $spares] $group_count $spliced $domains $farthest]
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl

write_db $::env(BUILD_DIR)/spares.odb
write_def $::env(BUILD_DIR)/spares.def
write_verilog $::env(BUILD_DIR)/spares.v

# Report
set handle [open $::env(BUILD_DIR)/spares_report.txt w]
puts $handle [format "spares %d cells, %d groups, %d flops spliced, pitch %.1f um" \
    [llength $spares] $group_count $spliced $spare_pitch]
foreach item $spares {
    set inst [lindex $item 0]
    lassign [cell_center $inst] x y
    puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $handle
