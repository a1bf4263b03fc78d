# Placement steps shared by both levels

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, then the chains by location
# A level may hold nets from global placement's own repair (placement_held_nets). They are let go
# while the chains are stitched and once global placement is done.
if {![info exists placement_held_nets]} {
    set placement_held_nets {}
}
if {[llength $placement_held_nets]} {
    foreach net $placement_held_nets {
        $net setDoNotTouch 1
    }
}
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed
if {[llength $placement_held_nets]} {
    foreach net $placement_held_nets {
        $net setDoNotTouch 0
    }
}
source $::env(FLOW_DIR)/common/scan_stitch.tcl
if {[llength $placement_held_nets]} {
    foreach net $placement_held_nets {
        $net setDoNotTouch 1
    }
}
global_placement -incremental -timing_driven {*}$place_options -density $place_density -random_seed $place_seed
if {[llength $placement_held_nets]} {
    foreach net $placement_held_nets {
        $net setDoNotTouch 0
    }
}

# Electrical and setup repair on placement wires, then legal sites
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing moves repair buffers that stood over blocks by up to the width of a slice, so
# setup is repaired once more from the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl
source $::env(FLOW_DIR)/common/check_macros.tcl

# Unconstrained endpoints fail the stage.
with_output_to_variable setup_text {check_setup -unconstrained_endpoints -no_clock -verbose}
puts $setup_text
if {[string trim $setup_text] ne ""} {
    error "constraints leave endpoints or registers untimed"
}

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog $::env(BUILD_DIR)/place.v

# Reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report.tcl
