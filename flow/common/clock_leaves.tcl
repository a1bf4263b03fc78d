# Long leaf nets of the clock tree, split across copies of their buffer
# The port registers of the west and east interfaces stand in strips 2 um wide along the die's
# edge, and the tree builder gave 23 of them, over 95 um of strip, one leaf buffer: 71.6 ps of
# clock slew at TT against 60 (top run 19). A leaf whose registers span more than the limit is
# cut along its long side into groups that each span no more, and every group but the first
# gets a copy of the leaf buffer, fed from the same tree net and placed at the group's middle,
# so that all groups stay at the depth of the tree that they had.

proc clock_leaf_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_long_clock_leaves {block buffers max_span_um} {
    set max_span [ord::microns_to_dbu $max_span_um]
    set copies 0
    set leaves 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $buffers || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set parent [[$inst findITerm A] getNet]
        if {$net eq "NULL" || $parent eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] < 2} {
            continue
        }
        lassign [clock_leaf_span $sinks] span_x span_y
        set span [expr {max($span_x, $span_y)}]
        if {$span <= $max_span} {
            continue
        }
        incr leaves
        set axis [expr {$span_y >= $span_x ? 1 : 0}]
        set sorted [lsort -real -index 1 [lmap iterm $sinks {
            set box [$iterm getBBox]
            list $iterm [expr {$axis ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        }]]
        set groups [expr {int(ceil(double($span) / $max_span))}]
        set size [expr {int(ceil(double([llength $sorted]) / $groups))}]

        # The buffer itself moves to the middle of the first group.
        set sum_x 0
        set sum_y 0
        set first [lrange $sorted 0 [expr {$size - 1}]]
        foreach member $first {
            set box [[lindex $member 0] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $inst setLocation [expr {$sum_x / [llength $first]}] [expr {$sum_y / [llength $first]}]
        $inst setPlacementStatus PLACED

        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {![llength $members]} {
                continue
            }
            set name "[$inst getName]_part$group"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            set copy_net [odb::dbNet_create $block "[$net getName]_part$group"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $parent
            [$copy findITerm Y] connect $copy_net
            set sum_x 0
            set sum_y 0
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $copy_net
                set box [$iterm getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts [format "clock leaves: %d leaves over %.1f um split, %d buffer copies" $leaves $max_span_um $copies]
}

# Leaf buffers of fenced registers, into their fence
# The legalizer keeps a cell that belongs to no group out of a group's region, so a leaf buffer
# of the port registers in an edge strip was pushed to the nearest free rows, in the mouth of the
# row channel, up to 100 um from its registers: 76.7 ps of clock slew at TT against 60 (top run
# 21). A leaf buffer whose registers all belong to one group joins that group and stands at their
# middle, so that legalizing keeps it beside them.
proc join_clock_leaves_to_fences {block buffers} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $buffers || [$inst getGroup] ne "NULL"} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set group ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                set group ""
                break
            }
            set sink_group [[$iterm getInst] getGroup]
            if {$sink_group eq "NULL" || ($group ne "" && $sink_group ne $group)} {
                set group ""
                break
            }
            set group $sink_group
            lappend sinks $iterm
        }
        if {$group eq "" || ![llength $sinks]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $group addInst $inst
        $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
        $inst setPlacementStatus PLACED
        incr joined
    }
    puts "clock leaves: $joined leaf buffers joined the fence of their registers"
}
