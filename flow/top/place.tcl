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

# The fetch bus from R1 through the inverter behind it to R2 is held from placement's own repair.
# Each half is about 95 um, under the 185 um spacing at which M7 repeaters give the least delay,
# yet timing-driven placement put a repeater every 34 um on it while its cells were still far
# from their places (release 1.0: 1,960 cells, 178 ps of setup slack left). The repairs after
# global placement buffer what the placed wire needs.
set block [ord::get_db_block]
set bus_nets {}
foreach inst [$block getInsts] {
    if {![string match $fetch_stage1 [$inst getName]]} {
        continue
    }
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lappend bus_nets $net
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                lappend bus_nets [[$cell findITerm Y] getNet]
            }
        }
    }
}
set placement_held_nets [lsort -unique $bus_nets]
puts "fetch bus: [llength $placement_held_nets] nets held from placement's repair"

source $::env(FLOW_DIR)/common/place.tcl
