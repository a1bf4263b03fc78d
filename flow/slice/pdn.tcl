# ce_slice power grid

set design_input $::env(BUILD_DIR)/floorplan.odb
source $::env(FLOW_DIR)/common/read.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAMs
# Their supply pins are M4 rails across the macro, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# Every supply pin on the grid
source $::env(FLOW_DIR)/common/check_supply.tcl

write_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def
