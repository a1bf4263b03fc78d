# Supply check: every supply pin on its net, and each net a connected grid

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "supply check: $open_pins supply pins unconnected"
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
puts "supply check: every supply pin connected"
