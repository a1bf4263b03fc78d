# ce_top release 1.4: the nets whose pins the edit changed are routed, every other wire is held

set design_input $::env(BUILD_DIR)/edit.odb
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl
source $::env(ECO_SCRIPTS)/route.tcl
source $::env(ECO_SCRIPTS)/settings.tcl
set build $::env(BUILD_DIR)
set report $build/route_report.txt
file delete $report

# Held layers, from the lowest that the change may not use upwards
set tech [[ord::get_db] getTech]
set held_layers [dict create]
set above 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $eco_first_held_layer} {
        set above 1
    }
    if {$above} {
        dict set held_layers [$layer getName] 1
    }
}
puts "route: held layers [dict keys $held_layers]"

proc wire_on_held_layer {wire} {
    global held_layers
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach name $layers {
            if {[dict exists $held_layers $name]} {
                return 1
            }
        }
    }
    return 0
}

# Clock nets: from the clock ports through the tree's buffers, inverters and clock gates
set clock_nets [dict create]
set queue {}
foreach port {clk pclk} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] || [$iterm isOutputSignal]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Nets never given back to the router
set never [dict create]
set on_held 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $clock_nets $name]} {
        dict set never $name 1
    } elseif {[$net getWire] ne "NULL" && [wire_on_held_layer [$net getWire]]} {
        dict set never $name 1
        incr on_held
    }
}
puts "route: [dict size $clock_nets] clock nets and $on_held nets with wires on held layers are never routed again"

set handle [open $build/edit_nets.txt]
set nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $nets {
    if {[dict exists $never $name]} {
        error "route: $name, whose pins the edit changed, is a clock net or has wires on a held layer"
    }
}

set released [eco_route_nets $nets $build/route_drc.rpt M1 $eco_top_routing_layer $never]
if {[file size $build/route_drc.rpt] > 0} {
    error "route: violations left, see route_drc.rpt"
}

# Antennas are mended in the routing only, since a diode would be a new cell.
set antenna_nets [check_antennas -report_file $build/route_antenna.rpt]
if {![string is integer -strict $antenna_nets] || $antenna_nets > 0} {
    error "route: $antenna_nets nets break the antenna rule, see route_antenna.rpt"
}

set handle [open $build/route_nets.txt w]
puts $handle [join [lsort [concat $nets $released]] "\n"]
close $handle
set handle [open $build/route_released.txt w]
puts $handle [join [lsort $released] "\n"]
close $handle
puts "route: [llength $nets] nets routed, [llength $released] held nets given back: $released"

write_db $build/route.odb
write_def $build/route.def

# Untouched nets keep their wires exactly
set compare_status [catch {exec python3 scripts/compare_routes.py $::env(START_DEF) $build/route.def \
    --released $build/route_released.txt --check} compare_text]
set handle [open $report a]
puts $handle $compare_text
close $handle

# Reports on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
timing_report $report "ECO, extracted"
clock_report $build/route_clock.txt
path_report $build/route_paths.txt
set handle [open $build/route_new_paths.txt w]
foreach corner $clock_corners {
    foreach delay {max min} {
        with_output_to_variable text {
            report_checks -path_delay $delay -scenes $corner -through [get_nets {eco_lost_next eco_read_term}] \
                -group_path_count 2 -fields {slew cap fanout} -digits 1
        }
        puts $handle "== $corner $delay\n$text"
    }
}
close $handle
puts [exec cat $report]
if {$compare_status} {
    error "route: the wires of untouched nets changed, see route_report.txt"
}
