# Deliberately bad slice settings for scripts/check_floorplan.py, which must report each
# broken value below as a miss and exit with 1.
source [file join [file dirname [info script]] .. .. flow slice settings.tcl]
set signal_layers M1-M6
set port_edge left
set scan_chains {{clk 5 0}}
