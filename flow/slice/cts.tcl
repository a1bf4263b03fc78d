# ce_slice clock tree, and timing repair behind it

set design_input $::env(BUILD_DIR)/place.odb
source $::env(LEVEL_DIR)/corners.tcl
source $::env(LEVEL_DIR)/stage_report.tcl

# Port buffers
# Every port that switches must meet a buffer, not logic: the synchronous reset puts an AND gate
# straight behind many inputs, and outputs come straight from flops.
buffer_ports -inputs -outputs
detailed_placement

# SRAM clock pins off the clock while the tree is built
# They are joined to the register tree afterwards, so that the four macros are clocked with the
# registers around them and not on a branch of their own.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# Tree
estimate_parasitics -placement
# The skew bound is the layout tool's own option, so it comes from the hooks where they are read.
if {[llength [info procs hook_clock_tree]]} {
    hook_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_cluster_diameter
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_max_diameter $clock_cluster_diameter
}
report_cts

# SRAM clock pins onto the nearest leaf net of the register tree
# A leaf net is driven by a tree buffer and reaches register clock pins and no clock gate,
# and the buffers above it lead back to the clock port with no clock gate between, so that
# an SRAM is never hung on a gated branch.
proc ungated {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq ""} {
            return 0
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || ![string match clk* [$inst getName]]} {
        continue
    }
    set registers 0
    set gates 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDF* $master]} {
            incr registers
        } elseif {[string match ICG* $master]} {
            incr gates
        }
    }
    if {$registers > 0 && $gates == 0 && [ungated $inst]} {
        lappend leaf_drivers $inst
    }
}
if {![llength $leaf_drivers]} {
    error "clock tree: no leaf nets to join the SRAM clock pins to"
}
foreach pin $sram_pins {
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    set best_distance 0
    foreach driver $leaf_drivers {
        lassign [pin_center [$driver findITerm Y]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set leaf_net [[$best findITerm Y] getNet]
    $pin connect $leaf_net
    puts [format "clock tree: %s/clk on %s, driver %.1f um away" [[$pin getInst] getName] [$leaf_net getName] \
        [ord::dbu_to_microns $best_distance]]
}

# Budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
clock_report $::env(BUILD_DIR)/cts_clock_built.txt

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
