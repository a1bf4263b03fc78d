# ce_top floorplan

set design_input $::env(BUILD_DIR)/synth.v
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/scan_swap_twin.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# Measured areas: the top's own cells with their scan twins, its macros, and the slice outline
set cell_area 0.0
set macro_area 0.0
set slice_width 0.0
set slice_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master getName] in $blocks} {
        set slice_width $width
        set slice_height $height
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# Core size: the channel from the aspect ratio, within its limits, then the column from the utilization
set slices_area [expr {4 * $slice_width * $slice_height}]
set core_needed [expr {($cell_area + $macro_area) / $target_utilization + $slices_area}]
set channel [expr {sqrt($core_needed / $aspect_ratio) - 2 * $slice_height}]
set channel [expr {min(max($channel, $channel_min), $channel_max)}]
set core_height [expr {2 * $slice_height + $channel}]
set column [expr {$core_needed / $core_height - 2 * $slice_width - 2 * ($edge_strip + $slice_halo)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, slice %.3f x %.3f um, channel %.2f um, column %.2f um" \
    $cell_area $macro_area $slice_width $slice_height $channel $column]

# Die with room for the track snapping of the slices, on rows and sites
set core_width [expr {2 * $slice_width + $column + 2 * ($edge_strip + $slice_halo)}]
set rows [expr {int(ceil(($core_height + 0.1) / $row_height))}]
set sites [expr {int(ceil(($core_width + 0.1) / $site_width))}]
puts "floorplan: the utilization target solves a core of $sites sites by $rows rows"

# Chip integration has placed the block at release 1.1's outline, so the core keeps that size, and
# with it the die, the slices' places, the column's edges and every pin.
set sites $held_core_sites
set rows $held_core_rows
puts "floorplan: core held at $sites sites by $rows rows"
set core_x1 [expr {$core_margin + $sites * $site_width}]
set core_y1 [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# Slice array
# place_macro puts each slice's pins on the tracks and may move it up to one track pitch, so the
# east and north slices start a pitch inside the core.
set track_pitch 0.048
set west_x [expr {$core_margin + $edge_strip + $slice_halo}]
set east_x [expr {$core_x1 - $edge_strip - $slice_halo - $slice_width - $track_pitch}]
set south_y $core_margin
set north_y [expr {$core_y1 - $slice_height - $track_pitch}]
foreach {name orientation row side} $slice_places {
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# Column edges from the placed slices
set column_x0 0
set column_x1 [$block getDieArea]
set column_x1 [$column_x1 xMax]
set channel_y0 0
set channel_y1 [[$block getDieArea] yMax]
foreach {name orientation row side} $slice_places {
    set box [[$block findInst $name] getBBox]
    if {$side eq "west"} {
        set column_x0 [expr {max($column_x0, [$box xMax])}]
    } else {
        set column_x1 [expr {min($column_x1, [$box xMin])}]
    }
    if {$row eq "south"} {
        set channel_y0 [expr {max($channel_y0, [$box yMax])}]
    } else {
        set channel_y1 [expr {min($channel_y1, [$box yMin])}]
    }
}
set column_x0 [microns $column_x0]
set column_x1 [microns $column_x1]
set channel_y0 [microns $channel_y0]
set channel_y1 [microns $channel_y1]
puts [format "floorplan: column %.3f to %.3f um, row channel %.3f to %.3f um" $column_x0 $column_x1 $channel_y0 $channel_y1]

# Dump buffer, centred in the column, one macro above the other about the middle of the die
# The upper macro is mirrored so that the two pin edges, 521 pins each, face opposite sides
# of the column and share its routing with the slices' port edges.
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        lappend buffers $inst
    }
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
if {[llength $buffers] != 2} {
    error "floorplan: expected 2 dump-buffer macros, found [llength $buffers]"
}
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set buffer_x [expr {($column_x0 + $column_x1 - $buffer_width) / 2}]
set middle [expr {($channel_y0 + $channel_y1) / 2}]
place_macro -macro_name [[lindex $buffers 0] getName] \
    -location [list $buffer_x [expr {$middle - $macro_gap / 2 - $buffer_height}]] -orientation R0
place_macro -macro_name [[lindex $buffers 1] getName] \
    -location [list $buffer_x [expr {$middle + $macro_gap / 2}]] -orientation MY
foreach inst $buffers {
    $inst setPlacementStatus FIRM
}

# Taps and end caps, with the rows cut back around slices and macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {max($macro_halo, $slice_halo)}] -halo_width_y [expr {max($macro_halo, $slice_halo)}]

# Scan flops, before the fences take them in
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Fetch fences at the two ends of the column
# Stage one sits at the south end near the fetch_in pins, stage two at the north end.
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
# The cells on the pin nets join their stage, so that no driver is pulled out towards a far pin.
foreach {region_name patterns low_edge bus} [list fetch_stage1 $fetch_stage1 south fetch_in \
                                                 fetch_stage2 $fetch_stage2 north fetch_out] {
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    set x0 [ord::microns_to_dbu [expr {$column_x0 + $macro_halo}]]
    set x1 [ord::microns_to_dbu [expr {$column_x1 - $macro_halo}]]
    if {$low_edge eq "south"} {
        set y0 [$core_box yMin]
        set y1 [expr {$y0 + [ord::microns_to_dbu $fetch_region_depth]}]
    } else {
        set y1 [$core_box yMax]
        set y0 [expr {$y1 - [ord::microns_to_dbu $fetch_region_depth]}]
    }
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $region_name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
    }
    if {$members == 0} {
        error "floorplan: no instance matches $patterns for $region_name"
    }
    set pin_cells 0
    foreach port [get_ports $bus*] {
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr pin_cells
            }
        }
    }
    puts "floorplan: $region_name fences $members flops and $pin_cells cells on the $bus pins"
}

# Dump-buffer pointers
# The write, read and fetch pointers are compared with each other every cycle and address both
# macros, whose pin edges face opposite sides of the column. Left to the placer in top run 34,
# they were strung 55 um along one pin edge, fell into different clock subtrees and missed setup
# by 59 ps at global route. The fence holds them beside the gap between the macros, which their
# address wires to the lower macro cross.
set region [odb::dbRegion_create $block dump_pointers]
$region setRegionType INCLUSIVE
set buffer_x1 [expr {$buffer_x + $buffer_width}]
set pointer_x0 [ord::microns_to_dbu [expr {$buffer_x1 + $macro_halo}]]
set pointer_x1 [ord::microns_to_dbu [expr {$buffer_x1 + $macro_halo + $pointer_region_width}]]
set pointer_y0 [ord::microns_to_dbu [expr {$middle - $pointer_region_height / 2}]]
set pointer_y1 [ord::microns_to_dbu [expr {$middle + $pointer_region_height / 2}]]
odb::dbBox_create $region $pointer_x0 $pointer_y0 $pointer_x1 $pointer_y1
set group [odb::dbGroup_create $region dump_pointers]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $dump_pointers {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
}
if {$members == 0} {
    error "floorplan: no instance matches $dump_pointers for dump_pointers"
}
puts "floorplan: dump_pointers fences $members flops"

# Port registers in the edge strips
# A register belongs to a strip if only buffers and inverters lie between it and a port of the
# strip's interfaces, and those cells go with it. An input register may also have the one gate
# of its synchronous reset or enable in front of its D pin.
proc port_gate_register {gate} {
    set output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "" || $output eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [string match SDF* [[[$load getInst] getMaster] getName]] &&
        [[$load getMTerm] getName] eq "D"} {
        return [$load getInst]
    }
    return ""
}
proc port_cells {port_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set cells {}
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set input [expr {[$port getIoType] eq "INPUT"}]
            if {$input == [$iterm isOutputSignal] || $inst in $cells} {
                continue
            }
            if {[string match SDF* $master]} {
                lappend cells $inst
            } elseif {$input && ![regexp {^(BUF|INV|HB)} $master] && [port_gate_register $inst] ne ""} {
                lappend cells $inst [port_gate_register $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend cells $inst
                set next [$inst findITerm [expr {$input ? "Y" : "A"}]]
                if {[$next getNet] ne "NULL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $cells
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach {side patterns} [list west $west_ports east $east_ports] {
    set x0 [$core_box xMin]
    set x1 [$core_box xMax]
    foreach {name orientation row slice_side} $slice_places {
        set box [[$block findInst $name] getBBox]
        if {$side eq "west" && $slice_side eq "west"} {
            set x1 [expr {min($x1, [$box xMin] - [ord::microns_to_dbu $slice_halo])}]
        } elseif {$side eq "east" && $slice_side eq "east"} {
            set x0 [expr {max($x0, [$box xMax] + [ord::microns_to_dbu $slice_halo])}]
        }
    }
    set region [odb::dbRegion_create $block ${side}_ports]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$core_box yMin] $x1 [$core_box yMax]
    set group [odb::dbGroup_create $region ${side}_ports]
    set members 0
    foreach port [get_ports $patterns] {
        set port_name [get_full_name $port]
        if {$port_name in $async_inputs || $port_name in $clock_ports} {
            continue
        }
        foreach inst [port_cells $port_name] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr members
            }
        }
    }
    puts "floorplan: ${side}_ports fences $members cells"
}

# Pins placed by hand: fetch buses on M7 in front of the slices, clock, reset and scan at the column's north end
proc place_spread {ports layer edge x0 x1} {
    set count [llength $ports]
    set step [expr {($x1 - $x0) / $count}]
    set y [expr {$edge eq "bottom" ? 0.0 : [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]}]
    set index 0
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list [expr {$x0 + ($index + 0.5) * $step}] $y] \
            -force_to_die_boundary
        incr index
    }
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set fetch_width [llength [get_ports fetch_in*]]
set half [expr {$fetch_width / 2}]
set west_end [expr {$column_x0 - $slice_halo}]
set east_start [expr {$column_x1 + $slice_halo}]
set die_x1 [microns [$die_box xMax]]
# The fetch pins stay within reach of the column. Their nets cross the slices and get no
# repeater, and in run 21 the farthest fetch_in pins, up to 137 um out, reached their
# registers at 370 ps of slew at SS against 320.
set west_start [expr {max($core_margin, $west_end - $fetch_pin_reach)}]
set east_end [expr {min($die_x1 - $core_margin, $east_start + $fetch_pin_reach)}]
foreach {bus edge} {fetch_in bottom fetch_out top} {
    set bits [bus_bits $bus $fetch_width]
    place_spread [lrange $bits 0 [expr {$half - 1}]] $fetch_pin_layer $edge $west_start $west_end
    place_spread [lrange $bits $half end] $fetch_pin_layer $edge $east_start $east_end
}
place_spread [port_names $north_ports] $north_pin_layer top $column_x0 $column_x1

# Other pins by interface: AXI at the column's south end, control and address in the middle
set third [expr {($column_x1 - $column_x0) / 3}]
set_io_pin_constraint -pin_names [port_names $axi_write_data] \
    -region [format "bottom:%.3f-%.3f" $column_x0 [expr {$column_x0 + $third}]]
set_io_pin_constraint -pin_names [port_names $axi_control] \
    -region [format "bottom:%.3f-%.3f" [expr {$column_x0 + $third}] [expr {$column_x1 - $third}]]
set_io_pin_constraint -pin_names [port_names $axi_read_data] \
    -region [format "bottom:%.3f-%.3f" [expr {$column_x1 - $third}] $column_x1]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# Pins as released
# The pin placer follows the netlist, so a change of logic moves the pins that it places. Every
# pin goes back to its layer and place in the released hand-off LEF.
# The shapes are copied exactly, since place_pin rounds an odd pin width to the next even one.
set tech [$db getTech]
set reference [open $::env(LEVEL_DIR)/$held_pins]
set held 0
while {[gets $reference line] >= 0} {
    if {[lindex $line 0] ne "pin"} {
        continue
    }
    lassign $line kind name layer x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "floorplan: no port $name"
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $pin setPlacementStatus PLACED
    incr held
}
close $reference
if {$held != [llength [get_ports *]]} {
    error "floorplan: $held pins in $held_pins, [llength [get_ports *]] ports"
}
puts "floorplan: $held pins placed as released"

source $::env(FLOW_DIR)/common/check_macros.tcl
write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
