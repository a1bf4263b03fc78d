# SRAM clock pins: off the clock while the tree is built, then each on a leaf buffer of its own
# An SRAM's clock pin loads 25 fF, as much as a leaf cluster's flops. Hung on a leaf net beside
# ten flops, it slowed that net's edge to 61 ps at TT (limit 60). Each SRAM therefore gets a copy of
# the nearest ungated leaf buffer, driven from the same tree net as that buffer and placed at the
# SRAM's clock pin, so that it is clocked at the depth of the registers around it and loads no
# register's leaf net.

# Disconnects the clock pin of every instance of the given masters and returns the pins.
proc sram_clock_detach {block masters pin_name} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            set pin [$inst findITerm $pin_name]
            lappend pins $pin
            $pin disconnect
        }
    }
    return $pins
}

# 1 if the buffers above this one lead back to a clock port with no clock gate between
proc sram_clock_ungated {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq ""} {
            return 0
        }
        set net [$input getNet]
        if {$net eq "NULL" || $net eq ""} {
            return 0
        }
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

proc sram_clock_pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree buffers that drive registers and no clock gate, on an ungated path from a port
proc sram_clock_leaf_drivers {block buffers port_net} {
    set drivers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $buffers || ![string match clk* [$inst getName]]} {
            continue
        }
        set input_net [[$inst findITerm A] getNet]
        if {$input_net eq "NULL"} {
            continue
        }
        set registers 0
        set gates 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                incr registers
            } elseif {[string match ICG* $master]} {
                incr gates
            }
        }
        if {$registers > 0 && $gates == 0 && [sram_clock_ungated $inst]} {
            # The tree of the port's own clock only
            set root $inst
            while {1} {
                set net [[$root findITerm A] getNet]
                if {[llength [$net getBTerms]]} {
                    break
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set root [$iterm getInst]
                    }
                }
            }
            if {[[lindex [$net getBTerms] 0] getName] eq $port_net} {
                lappend drivers $inst
            }
        }
    }
    return $drivers
}

# Gives each pin a copy of the nearest leaf buffer of the tree from the port, fed as that buffer is.
proc sram_clock_attach {block pins buffers port} {
    set drivers [sram_clock_leaf_drivers $block $buffers $port]
    if {![llength $drivers]} {
        error "SRAM clock: no leaf buffers of the $port tree to copy"
    }
    set count 0
    foreach pin $pins {
        lassign [sram_clock_pin_center $pin] pin_x pin_y
        set best ""
        set best_distance 0
        foreach driver $drivers {
            lassign [sram_clock_pin_center [$driver findITerm Y]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        set parent [[$best findITerm A] getNet]
        set name clkbuf_sram_$count
        set buffer [odb::dbInst_create $block [$best getMaster] $name]
        set net [odb::dbNet_create $block clknet_sram_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $pin connect $net
        # At the pin, clear of the macro: the legalizer takes it to the nearest free site.
        set macro_box [[$pin getInst] getBBox]
        set x [expr {max($pin_x, [$macro_box xMax]) + 1000}]
        if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
            set x [expr {[$macro_box xMin] - 3000}]
        }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "SRAM clock: %s/%s on %s, a copy of %s (%.1f um away), fed from %s" \
            [[$pin getInst] getName] [[$pin getMTerm] getName] $name [$best getName] \
            [ord::dbu_to_microns $best_distance] [$parent getName]]
        incr count
    }
}
