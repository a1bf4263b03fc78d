# Placement steps shared by both levels

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement, then the chains by location
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental -timing_driven {*}$place_options -density $place_density -random_seed $place_seed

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
