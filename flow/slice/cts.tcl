# ce_slice clock tree, and timing repair behind it

set design_input $::env(BUILD_DIR)/spares.odb
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl

# Port buffers
# Every port that switches must meet a buffer, not logic. The synchronous reset puts an AND gate
# straight behind many inputs, and outputs come straight from flops.
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock pins off the clock while the tree is built
source $::env(FLOW_DIR)/common/sram_clock.tcl
set sram_pins [sram_clock_detach $block $macros clk]

# Tree
estimate_parasitics -placement
# The skew bound is the layout tool's own option, so it comes from the hooks where they are read.
if {[llength [info procs hook_clock_tree]]} {
    hook_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_cluster_diameter \
        $clock_max_sink_slew
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_max_diameter $clock_cluster_diameter -max_sink_slew $clock_max_sink_slew
}
report_cts

# SRAM clock pins, each on a copy of the nearest ungated leaf buffer
sram_clock_attach $block $sram_pins $clock_buffers clk
detailed_placement

# Budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
clock_report $::env(BUILD_DIR)/cts_clock_built.txt

# Scan chains in the tree's order
# The placed chains cross between leaves wherever location led them, and a link into a later leaf
# needs hold buffers. Each chain now runs from its latest leaves to its earliest (record "Scan order").
source $::env(FLOW_DIR)/common/scan_order.tcl

# The spare flops were left free for the tree and the scan order. From here on no repair may
# resize or remove them.
foreach inst [$block getInsts] {
    if {[regexp {^spare_g[0-9]+_flop[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Setup, then hold at both corners, then legal sites
# Legalizing moves the new buffers, so both repairs run once more from the legal places.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/common/check_supply.tcl
source $::env(FLOW_DIR)/common/check_macros.tcl

write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def

# Reports
set report $::env(BUILD_DIR)/cts_report.txt
file delete $report
estimate_parasitics -placement
timing_report $report "tree"
clock_report $::env(BUILD_DIR)/cts_clock.txt
path_report $::env(BUILD_DIR)/cts_paths.txt
set handle [open $report a]
puts $handle [format "clock buffers %d, hold buffers %d" \
    [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]] \
    [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]]
close $handle
report_design_area >> $report
puts [exec cat $report]
