# ce_slice floorplan

set design_input $::env(BUILD_DIR)/synth.v
source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/scan_swap_twin.tcl
set block [ord::get_db_block]

# Measured area, with the scan flops that go in below
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline at the target utilization, snapped to rows and sites
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site $site -die_area [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Staging RAM banks
# The two macros of a bank share their address nets, so banks are found by connectivity.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} {
        continue
    }
    set address_net [[$inst findITerm {addr_in[0]}] getNet]
    dict lappend banks [$address_net getName] $inst
}
if {[dict size $banks] != 2} {
    error "floorplan: expected 2 banks of staging RAM, found [dict size $banks]"
}

# Each pair faces across its channel: the low macro goes west, mirrored so that its pins face east.
set bank_order [lsort -command {apply {{a b} {
    string compare [[lindex [dict get $::banks $a] 0] getName] [[lindex [dict get $::banks $b] 0] getName]
}}} [dict keys $banks]]
set macro_width 0.0
set x_base 0.0
foreach net_name $bank_order {
    set pair [dict get $banks $net_name]
    if {[llength $pair] != 2} {
        error "floorplan: bank on $net_name has [llength $pair] macros"
    }
    if {![string match $mirrored_macro [[lindex $pair 0] getName]]} {
        set pair [lreverse $pair]
    }
    if {![string match $mirrored_macro [[lindex $pair 0] getName]] || [string match $mirrored_macro [[lindex $pair 1] getName]]} {
        error "floorplan: bank on $net_name has no single macro that matches $mirrored_macro"
    }
    set macro_width [ord::dbu_to_microns [[[lindex $pair 0] getMaster] getWidth]]
    set east_x [expr {ceil(($x_base + $macro_width + $bank_channel) / $site_width) * $site_width}]
    place_macro -macro_name [[lindex $pair 0] getName] -location [list [expr {$core_margin + $x_base}] $core_margin] -orientation MY
    place_macro -macro_name [[lindex $pair 1] getName] -location [list [expr {$core_margin + $east_x}] $core_margin] -orientation R0
    foreach inst $pair {
        $inst setPlacementStatus FIRM
    }
    set x_base [expr {ceil(($east_x + $macro_width + $bank_gap) / $site_width) * $site_width}]
}

# Taps and end caps, with the rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins on the port edge
set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_full_name $port]
}
set_io_pin_constraint -pin_names $port_names -region $port_edge:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# Scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

source $::env(FLOW_DIR)/common/check_macros.tcl
write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
