# ce_top release 1.4: the LOST bit of ERROR_SNAPSHOT, wired from release 1.3's spare cells
# No cell is added, removed, moved or resized. Only pins change nets: spare inputs come off their
# ties, spare outputs drive new nets, and the read term goes into the fifth input of bit 30's OR5.

set design_input $::env(START_DB)
source $::env(FLOW_DIR)/common/read.tcl
set block [ord::get_db_block]
set build $::env(BUILD_DIR)

# Connections: instance, pin, net after the edit
# LOST's next state is the clear's complement and either a missed failing report or LOST kept:
#   lost_next = !clear & (report_missed | lost_kept)
#   report_missed = snap_valid & snap_ready & core_rst_n & snap_error & VALID
#   lost_kept = LOST & core_rst_n
#   clear = write data bit 31 & ERROR_SNAPSHOT address & access & write
# Bit 30 of the read value gains ERROR_SNAPSHOT address & LOST.
set connections {
    spare_g39_inv0  A   _08592_
    spare_g39_inv0  Y   eco_report_error_east
    spare_g37_buf0  A   eco_report_error_east
    spare_g37_buf0  Y   eco_report_error_middle
    spare_g31_buf0  A   eco_report_error_middle
    spare_g31_buf0  Y   eco_report_error
    spare_g32_nand0 A   _17507_
    spare_g32_nand0 B   eco_report_error
    spare_g32_nand0 Y   eco_report_failed_n
    spare_g32_nor0  A   eco_report_failed_n
    spare_g32_nor0  B   _08584_
    spare_g32_nor0  Y   eco_report_missed
    spare_g14_nor0  A   _14548_
    spare_g14_nor0  B   net20986
    spare_g14_nor0  Y   eco_clear_select
    spare_g14_nand0 A   eco_clear_select
    spare_g14_nand0 B   _10604_
    spare_g14_nand0 Y   eco_snapshot_clear_n
    spare_g33_nor0  A   spare_g33_flop0_scan
    spare_g33_nor0  B   net5603
    spare_g33_nor0  Y   eco_lost_kept
    spare_g33_ao0   A1  eco_snapshot_clear_n
    spare_g33_ao0   A2  eco_report_missed
    spare_g33_ao0   B1  eco_snapshot_clear_n
    spare_g33_ao0   B2  eco_lost_kept
    spare_g33_ao0   Y   eco_lost_next
    spare_g33_flop0 D   eco_lost_next
    spare_g14_nor1  A   net20986
    spare_g14_nor1  B   spare_g33_flop0_scan
    spare_g14_nor1  Y   eco_lost_read
    spare_g15_ao0   A1  _16289_
    spare_g15_ao0   A2  _16289_
    spare_g15_ao0   B1  eco_lost_read
    spare_g15_ao0   B2  eco_lost_read
    spare_g15_ao0   Y   eco_read_term
    _36723_         E   eco_read_term
}

set uses {
    spare_g39_inv0  "repeater: snap_error from its register's QN, inverted"
    spare_g37_buf0  "repeater: snap_error along the channel"
    spare_g31_buf0  "repeater: snap_error into the core column"
    spare_g32_nand0 "report handshake with snap_error, out of reset, inverted"
    spare_g32_nor0  "missed failing report: handshake with error while VALID is set"
    spare_g14_nor0  "clear select: write data bit 31 at the ERROR_SNAPSHOT address"
    spare_g14_nand0 "clear, inverted: the clear select in a write access"
    spare_g33_nor0  "LOST kept: LOST out of reset"
    spare_g33_ao0   "LOST next state: no clear, and a miss or LOST kept"
    spare_g33_flop0 "LOST register (ERROR_SNAPSHOT bit 30), its QN read as LOST inverted"
    spare_g14_nor1  "read term: ERROR_SNAPSHOT address and LOST"
    spare_g15_ao0   "bit 30 of the read value: the OR5's fifth term or the read term"
}

# The spares stage made the spare gates and the groups' tie nets dont_touch, and the tree stage
# the spare flops. A pin can't leave or join such a net, so the flag is lifted for the edit alone.
set cells_before [llength [$block getInsts]]
set touched_cells [dict create]
set touched_nets [dict create]
set changed_nets [dict create]
foreach {name pin net_name} $connections {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "edit: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: $name has no pin $pin"
    }
    dict set touched_cells $name [$inst isDoNotTouch]
    $inst setDoNotTouch 0

    set old_net [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    foreach item [list $old_net $net] {
        if {$item ne "NULL"} {
            if {![dict exists $touched_nets [$item getName]]} {
                dict set touched_nets [$item getName] [$item isDoNotTouch]
            }
            $item setDoNotTouch 0
        }
    }
    if {$old_net ne "NULL" && [$old_net getName] eq $net_name} {
        error "edit: $name/$pin is on $net_name already"
    }
    if {$old_net ne "NULL"} {
        dict set changed_nets [$old_net getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets $net_name 1
    puts "edit: $name/$pin [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] -> $net_name"
}

# Flags back on, and the spare nets that the used spares left
dict for {name flag} $touched_cells {
    [$block findInst $name] setDoNotTouch $flag
}
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch $flag
    }
}

# Nothing but connections changed
if {[llength [$block getInsts]] != $cells_before} {
    error "edit: the cell count changed"
}
foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [$net getITerms]] < 2} {
        error "edit: $net_name has $drivers drivers and [llength [$net getITerms]] pins"
    }
}

# Used spares with what each now does, and the nets whose pins changed
set handle [open $build/used_spares.txt w]
puts $handle "# Spare cells that release 1.4's ECO uses, written by eco/edit.tcl"
puts $handle "instance\tmaster\tpins\tuse"
foreach {name use} $uses {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $handle "$name\t[[$inst getMaster] getName]\t[join $pins ,]\t$use"
}
close $handle

set handle [open $build/edit_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] "\n"]
close $handle
puts "edit: [dict size $uses] spares used, [dict size $changed_nets] nets with changed pins"

write_db $build/edit.odb
write_def $build/edit.def
write_verilog $build/edit.v
