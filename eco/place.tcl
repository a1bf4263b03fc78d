# ce_top release 1.2, first ECO stage: the ERROR_SNAPSHOT register's cells and connections on
# release 1.1's final database, placed in free sites near their partners with every start cell fixed

set design_input $::env(START_DB)
source $::env(FLOW_DIR)/common/read.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_DIR_SCRIPTS)/common.tcl
set report $::env(BUILD_DIR)/eco_place_report.txt

# Start cells, fill aside
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend start_cells [$inst getName]
    }
}
eco_write_list $::env(BUILD_DIR)/eco_start_cells.txt $start_cells
set start_nets [eco_net_pins_all $block]

# Nets of the existing logic that the new cells read
# Every register has only QN, so a register's value is the complement of its QN net.
proc qn {register} {
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL"} {
        error "eco: no register $register"
    }
    return [[$inst findITerm QN] getNet]
}
proc register_name {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        # Database names keep the netlist's escapes before brackets.
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] registers"
    }
    return [lindex $found 0]
}
set request_n [qn [register_name {u_request_sync.stage2_q$*}]]
set acknowledge_n [qn [register_name {u_regs.acknowledge_q$*}]]
set write_n [qn [register_name {u_apb_slave.write_q$*}]]
set data31_n [qn [register_name {u_apb_slave.data_q\[31\]$*}]]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set address_n($bit) [qn [register_name "u_apb_slave.address_q\\\[$bit\\\]\$*"]]
}
set report_valid_n [qn [register_name {u_ring.snap_valid_q$*}]]
set report_error_n [qn [register_name {u_ring.snap_error_q$*}]]
foreach bit {0 1} {
    set report_ring_n($bit) [qn [register_name "u_ring.snap_ring_q\\\[$bit\\\]\$*"]]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set report_version_n($bit) [qn [register_name "u_ring.snap_version_q\\\[$bit\\\]\$*"]]
}

# de_snap_ready after its input buffer
set ready_port [$block findBTerm de_snap_ready]
set ready_buffers [[$ready_port getNet] getITerms]
if {[llength $ready_buffers] != 1} {
    error "eco: de_snap_ready drives [llength $ready_buffers] pins, expected its input buffer alone"
}
set ready [[[[lindex $ready_buffers 0] getInst] findITerm Y] getNet]

# Access decode: a register access to 0x88 (address[11:2] = 0x022)
# The decode and the capture each drive wires of 100 um and more or 18 loads, so their gates
# are of drive 2 and up from the start.
eco_cell eco_address_low AND4x1_ASAP7_75t_R [list A $address_n(2) B $address_n(4) C $address_n(5) D $address_n(6) Y eco_address_low]
eco_cell eco_address_high AND4x1_ASAP7_75t_R [list A $address_n(8) B $address_n(9) C $address_n(10) D $address_n(11) Y eco_address_high]
eco_cell eco_address_set NOR2xp67_ASAP7_75t_R [list A $address_n(3) B $address_n(7) Y eco_address_set]
eco_cell eco_snapshot_address AND3x4_ASAP7_75t_R {A eco_address_low B eco_address_high C eco_address_set Y eco_snapshot_address}
# The decode stands by the APB slave's held fields in the column, and the access term by the
# request's synchronizer at the west edge, so that every register it reads drives only a short
# wire.
set address_register [[[$address_n(3) getFirstOutput] getInst] getName]
foreach name {eco_address_low eco_address_high eco_address_set eco_snapshot_address eco_write_31 eco_read \
        eco_hit_n eco_clear} {
    eco_anchor $name $address_register
}
set request_register [[[$request_n getFirstOutput] getInst] getName]
foreach name {eco_request eco_access} {
    eco_anchor $name $request_register
}
eco_cell eco_request INVx1_ASAP7_75t_R [list A $request_n Y eco_request]
eco_cell eco_access AND2x4_ASAP7_75t_R [list A eco_request B $acknowledge_n Y eco_access]
eco_cell eco_hit_n NAND2x2_ASAP7_75t_R {A eco_access B eco_snapshot_address Y eco_hit_n}
eco_cell eco_read AND3x4_ASAP7_75t_R [list A eco_access B eco_snapshot_address C $write_n Y eco_read]
eco_cell eco_write_31 NOR2xp67_ASAP7_75t_R [list A $write_n B $data31_n Y eco_write_31]
eco_cell eco_clear AND3x2_ASAP7_75t_R {A eco_access B eco_snapshot_address C eco_write_31 Y eco_clear}

# The core reset, active high, from the reset tree where it passes nearest to the report
# registers: the synchronizer's own output drives the whole tree and would not carry a load
# 150 um away.
set reset_register [register_name {u_core_reset_sync.stage2_q$*}]
lassign [eco_tree_tap [qn $reset_register] [[[$report_valid_n getFirstOutput] getInst] getName]] reset_tap inverted
if {$inverted} {
    eco_cell eco_reset INVx2_ASAP7_75t_R [list A $reset_tap Y eco_reset]
    set reset eco_reset
    set reset_n $reset_tap
} else {
    set reset $reset_tap
    eco_cell eco_reset_n INVx1_ASAP7_75t_R [list A $reset Y eco_reset_n]
    set reset_n eco_reset_n
}

# Capture: next VALID = capture or (VALID and not clear); the fields load on capture
set valid_name [eco_register_name u_regs.snapshot_valid_q]
eco_cell eco_open OR2x2_ASAP7_75t_R [list A eco_valid_n B eco_clear Y eco_open]
eco_cell eco_failed NOR2xp67_ASAP7_75t_R [list A $report_valid_n B $report_error_n Y eco_failed]
eco_cell eco_capture AND3x2_ASAP7_75t_R [list A $ready B eco_open C eco_failed Y eco_capture]
eco_cell eco_keep NOR2xp67_ASAP7_75t_R {A eco_valid_n B eco_clear Y eco_keep}
eco_cell eco_valid_hold_n NOR2xp67_ASAP7_75t_R {A eco_capture B eco_keep Y eco_valid_hold_n}
eco_cell eco_valid_next NOR2xp67_ASAP7_75t_R [list A eco_valid_hold_n B $reset Y eco_valid_next]
eco_cell eco_load_n NAND2x2_ASAP7_75t_R [list A eco_capture B $reset_n Y eco_load_n]
eco_cell eco_load_or_reset OR2x4_ASAP7_75t_R [list A eco_capture B $reset Y eco_load_or_reset]
eco_register $valid_name eco_valid_next eco_valid_n SDFHx4_ASAP7_75t_R
eco_anchor $valid_name eco_capture

# A field flop takes the report's bit on capture, keeps its own otherwise, and clears in reset:
# each side of the OAI22 is forced to 1 by its select, so the output is the chosen bit's complement
# of a QN, and reset forces both sides.
set fields {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend fields version_$bit u_regs.snapshot_version_q\[$bit\] $report_version_n($bit) $bit
}
foreach bit {0 1} {
    lappend fields ring_$bit u_regs.snapshot_ring_q\[$bit\] $report_ring_n($bit) [expr {16 + $bit}]
}
foreach {tag register source response_bit} $fields {
    set name [eco_register_name $register]
    eco_cell eco_${tag}_next OAI22xp5_ASAP7_75t_R [list A1 eco_load_n A2 $source B1 eco_load_or_reset B2 eco_${tag}_n Y eco_${tag}_next]
    eco_register $name eco_${tag}_next eco_${tag}_n SDFHx4_ASAP7_75t_R
    eco_anchor eco_${tag}_next [[[$source getFirstOutput] getInst] getName]
    eco_anchor $name eco_${tag}_next
}
lappend fields valid u_regs.snapshot_valid_q {} 31

# The response registers stand at the die's west edge among the APB port cells, where the router
# found no access to the pins of gates right beside them in two trials, so the gates stand 5 um
# further in. At 20 um the wire there and back cost an existing response path 60 ps in a trial.
set eco_answer_offset 5.0

# Read data: an access to 0x88 now answers with the register and no error. Release 1.1's read
# value at 0x88 is 0 with PSLVERR, so each changed response bit becomes the old next value OR the
# field in a read of 0x88, and the error bit the old next value AND NOT an access to 0x88.
# The register sits at the draw-engine end of the channel between the slice rows, next to the
# report registers that it loads from, and the response registers at its APB end, about 290 um
# away, too far for one wire's edge at the slew limit. Each field's wire is therefore cut by an
# inverter near its middle, which also gives the field's true value for an AO21 beside the
# response register.
# The middle of that wire lies in the column, where the dump buffer's macros stand, so the
# inverters go into the column's strip west of them, about 160 um from the flops and 120 um from
# the AO21s. They are spread 1.08 um apart in height about the channel between the slice rows:
# stacked on its rows, their 19 wires met in a few um2 and left a short in a trial.
set macro_west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set x [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
        if {$macro_west eq "" || $x < $macro_west} {
            set macro_west $x
        }
    }
}
if {$macro_west eq ""} {
    error "eco: no dump-buffer macro"
}
set channel_middle [expr {(([[[$block findInst u_slice0] getBBox] yMax] + [[[$block findInst u_slice2] getBBox] yMin]) / 2.0) \
    / [$block getDbUnitsPerMicron]}]
set index 0
foreach {tag register source response_bit} $fields {
    set response [register_name "u_regs.response_data_q\\\[$response_bit\\\]\$*"]
    eco_cell eco_${tag}_repeat INVx4_ASAP7_75t_R [list A eco_${tag}_n Y eco_${tag}_field]
    eco_insert_ao21 $response eco_read eco_${tag}_field eco_${tag}_answer
    set y [expr {$channel_middle + 1.08 * ($index - 9)}]
    eco_anchor eco_${tag}_repeat $response [list at [expr {$macro_west - 6.0}] $y]
    incr index
}
set error_register [register_name {u_regs.response_error_q$*}]
eco_insert_and $error_register eco_hit_n eco_error_answer

# Wires that cross the channel between the slice rows, from one end of the column or the die to
# another, about 130 to 290 um: the routing stages keep them on M6 and M7, whose low resistance
# keeps their edges within the slew limit without repeaters.
set long_nets {eco_read eco_clear eco_access eco_hit_n}
foreach {tag register source response_bit} $fields {
    lappend long_nets eco_${tag}_n eco_${tag}_field
}
eco_write_list $::env(BUILD_DIR)/eco_long_nets.txt [lmap name $long_nets {[eco_net $name] getName}]

# Places: each new cell at the mean of its partners' pins, new partners from the last pass
eco_place_near_partners 8
eco_legalize $start_cells

# Clock and scan: the nearest leaf of clk, and that leaf's chain segment
eco_clock_and_scan [eco_new_registers] $report

# Nets whose pins changed, which the routing stage routes again
set changed [eco_changed_nets $block $start_nets]
eco_write_list $::env(BUILD_DIR)/eco_nets.txt $changed
set handle [open $report a]
puts $handle "cells added: [llength [eco_new_cells]]"
puts $handle "nets with new or changed pins: [llength $changed]"
close $handle

check_placement -verbose
global_connect
write_db $::env(BUILD_DIR)/eco_place.odb
puts [exec cat $report]
