# Logical netlist of the final layout for the hand-off, without fill and taps

set design $::env(DESIGN)
source $::env(LEVEL_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/final.odb
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(VIEW_DIR)/$design.v
