# ce_top placement

set design_input $::env(BUILD_DIR)/pdn.odb
source $::env(FLOW_DIR)/common/read.tcl

# The fetch pin wires cross the slices on M6 and M7, where no cell can stand, so they are
# estimated and routed on those layers and get no repeaters between the pin and the column.
# Legalization would move a repeater left over a slice far away. The drivers are still sized.
set fetch_nets [get_nets -of_objects [get_ports fetch_*]]
if {[info commands hook_net_layers] ne ""} {
    hook_net_layers $fetch_nets $fetch_layers
}
set_dont_touch $fetch_nets

source $::env(FLOW_DIR)/common/place.tcl
