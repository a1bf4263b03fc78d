# Worst setup or hold slack through each listed net, in one corner's sign-off session
# Reads the layout database, Liberty list and extraction that a sign-off run of the top wrote, so
# that the figures are the run's own. One corner a session: with several loaded, a fast view gets
# slow delays.

set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set sides [split $::env(SIDES) ,]
set nets [split $::env(NETS) ,]

set script [open $run/timing/func/$corner/sta.tcl]
regexp {set ::so::libs \[list ([^\]]*)\]} [read $script] -> libraries
close $script
foreach library $libraries {
    read_liberty [string trim $library \"]
}
read_db $run/layout/final.odb

set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /

# One line a net and side: the net, the side, its worst slack in ps and that path's end
foreach name $nets {
    foreach side $sides {
        set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            puts "slack $name $side none"
            continue
        }
        set end [get_full_name [$path pin]]
        puts [format "slack %s %s %.1f %s" $name $side [expr {[$path slack] * 1e12}] $end]
    }
}
