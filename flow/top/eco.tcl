# ce_top ECO on the routed database: the last setup, slew and hold misses on extracted wires

set design_input $::env(BUILD_DIR)/route.odb
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl
if {[info commands hook_timing_aim] ne ""} {
    hook_timing_aim
}
set report $::env(BUILD_DIR)/eco_report.txt
file delete $report
set_dont_touch [get_nets -of_objects [get_ports fetch_*]]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco_before.spef
read_spef $::env(BUILD_DIR)/eco_before.spef
timing_report $report "routed, before the ECO"

# Repairs on the extracted wires, and only the nets they touched routed again
# The routing stage's own repair ends at its setup margin of 0, and run 20 then read -0.1 ps at
# SS on the router's extraction. In run 23 sign-off read the worst port path 8.5 ps worse than
# this extraction (+8.0 against +16.5 ps), so the ECO keeps 15 ps of setup in hand.
set eco_setup_margin 15
# Rerouting the touched nets moves wires that the round did not judge. In a trial of run 24 a
# fetch_in register's hold went from +5.6 to -2.5 ps at FF, so a round that leaves a miss on the
# new extraction is followed by another, up to three.
set eco_rounds 3

# Untouched nets keep their wires exactly
# Repair takes the wires off every net that it tries a change on (838 nets in run 25, for 13
# changed cells), and the router, once it has nets to route in a fresh session, moves neighbours
# and adds M1 patches at pins all over the die (8,146 in run 25). So a copy of every wire is kept
# through the repair, and the nets whose pins have not changed then get their copy back and are
# held as special wires of the same shapes, which the router treats as fixed. A held net that
# the router names in a violation it can't clear gets its wire back and is routed with the new
# nets. In the end every held net gets its own wire back.
# The wires stay on their nets during the repair, which goes further without them. In a trial
# with 40 ps of setup margin it inserted 305 buffers where it resized 8 cells with the wires on.
# Each copy is made on a net of its own, because a net takes no new wire once one has been
# detached from it, and that net is removed once the copy is back on its net or dropped.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc release_net {net wire} {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
}

set eco_released {}
proc eco_round {round} {
    global slew_margin cap_margin eco_setup_margin hold_margin eco_released
    set block [ord::get_db_block]
    global_route -start_incremental

    # A copy of each wire, with the net's pins as they were
    set saved {}
    set count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            set copy_net [odb::dbNet_create $block eco_wire_copy_[incr count]]
            dict set saved [$net getName] [list [net_pins $net] $copy_net [odb::dbWire_create $copy_net]]
            [lindex [dict get $saved [$net getName]] 2] append $wire
            [lindex [dict get $saved [$net getName]] 2] detach
        }
    }

    repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental

    # Nets with unchanged pins held as special wires, the others left to the router
    set held {}
    set rebuilt 0
    set shape [odb::dbShape]
    dict for {name entry} $saved {
        lassign $entry pins copy_net wire
        set net [$block findNet $name]
        if {$net eq "NULL" || [net_pins $net] ne $pins} {
            odb::dbWire_destroy $wire
            odb::dbNet_destroy $copy_net
            incr rebuilt
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        odb::dbNet_destroy $copy_net
        set wire [$net getWire]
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
    puts "eco: round $round holds the wires of [dict size $held] nets and routes $rebuilt changed nets\
        and the new ones"

    # Routing, with held nets in the way of a violation given back to the router
    set drc_report $::env(BUILD_DIR)/eco_drc.rpt
    for {set pass 1} {$pass <= 3} {incr pass} {
        detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -via_in_pin_bottom_layer M1 \
            -via_in_pin_top_layer M1 -output_drc $drc_report -verbose 1
        set handle [open $drc_report]
        set violations [read $handle]
        close $handle
        set blocking {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
            if {[dict exists $held $name]} {
                dict set blocking $name 1
            }
        }
        if {![dict size $blocking]} {
            break
        }
        puts "eco: round $round pass $pass routes held nets again: [dict keys $blocking]"
        foreach name [dict keys $blocking] {
            release_net [$block findNet $name] [dict get $held $name]
            dict unset held $name
            lappend eco_released $name
        }
    }
    dict for {name wire} $held {
        release_net [$block findNet $name] $wire
    }

    drt::check_drc -output_file $drc_report
    if {[file size $drc_report] > 0} {
        error "eco: violations left after round $round, see eco_drc.rpt"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(BUILD_DIR)/eco_round$round.spef
    read_spef $::env(BUILD_DIR)/eco_round$round.spef
    timing_report $::env(BUILD_DIR)/eco_report.txt "ECO round $round, extracted"
}
proc eco_worst_slack {} {
    global clock_corners
    set worst {}
    foreach corner $clock_corners {
        lappend worst [corner_slack $corner max] [corner_slack $corner min]
    }
    tcl::mathfunc::min {*}$worst
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round $round
    set worst [eco_worst_slack]
    puts [format "eco: round %d leaves a worst slack of %.1f ps" $round $worst]
    if {$worst >= 0} {
        break
    }
}
# M1 wires across pin bars
# A router wire on M1 that runs across an M1 bar of its own cell pin widens the bar over the
# cell's V0, which breaks V0.M1.AUX.3, a rule that stock blocks never break. Top run 35 had ten
# such nets and sign-off's DRC read one of them. They are routed again from M2 up, with every
# other wire held as in the rounds above, and none may be left.
proc crossing_nets {} {
    set def_file $::env(BUILD_DIR)/eco_crossings.def
    write_def $def_file
    catch {exec python3 scripts/pin_crossings.py --def $def_file --lef-dir $::env(PLATFORM_DIR)/lef} text
    if {![regexp {pin_crossings: (\d+) nets} $text -> count]} {
        error "eco: the pin crossing search gave no count: $text"
    }
    set names {}
    foreach {line name} [regexp -all -inline -line {^net (\S+) } $text] {
        lappend names $name
    }
    if {[llength $names] != $count} {
        error "eco: the pin crossing search listed [llength $names] of $count nets"
    }
    return $names
}

set crossing [crossing_nets]
puts "eco: [llength $crossing] nets with an M1 wire across a pin bar: $crossing"
if {[llength $crossing]} {
    set block [ord::get_db_block]
    set held {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getName] in $crossing} {
            odb::dbWire_destroy $wire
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
        dict set held [$net getName] $wire
    }
    set drc_report $::env(BUILD_DIR)/eco_drc.rpt
    for {set pass 1} {$pass <= 3} {incr pass} {
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -via_in_pin_bottom_layer M1 \
            -via_in_pin_top_layer M1 -output_drc $drc_report -verbose 1
        set handle [open $drc_report]
        set violations [read $handle]
        close $handle
        set blocking {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
            if {[dict exists $held $name]} {
                dict set blocking $name 1
            }
        }
        if {![dict size $blocking]} {
            break
        }
        puts "eco: crossing pass $pass routes held nets again: [dict keys $blocking]"
        foreach name [dict keys $blocking] {
            release_net [$block findNet $name] [dict get $held $name]
            dict unset held $name
            lappend eco_released $name
        }
    }
    dict for {name wire} $held {
        release_net [$block findNet $name] $wire
    }
    lappend eco_released {*}$crossing
    drt::check_drc -output_file $::env(BUILD_DIR)/eco_drc.rpt
    if {[file size $::env(BUILD_DIR)/eco_drc.rpt] > 0} {
        error "eco: violations left after routing the crossing nets, see eco_drc.rpt"
    }
    set left [crossing_nets]
    if {[llength $left]} {
        error "eco: M1 wires still cross pin bars on $left"
    }
}

check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl

write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def

# Wires of the routed and the patched design compared net by net
set released_file $::env(BUILD_DIR)/eco_released.txt
set handle [open $released_file w]
puts $handle [join [lsort -unique $eco_released] "\n"]
close $handle
set compare_status [catch {exec python3 scripts/compare_routes.py $::env(BUILD_DIR)/route.def \
    $::env(BUILD_DIR)/eco.def --held-nets fetch_* --held-layers $fetch_layers \
    --released $released_file --check} compare_text]
set handle [open $report a]
puts $handle $compare_text
close $handle

# Reports on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco.spef
read_spef $::env(BUILD_DIR)/eco.spef
timing_report $report "ECO, extracted"
clock_report $::env(BUILD_DIR)/eco_clock.txt
path_report $::env(BUILD_DIR)/eco_paths.txt
report_design_area >> $report
puts [exec cat $report]
if {$compare_status} {
    error "eco: the wires of untouched nets changed, see eco_report.txt"
}
