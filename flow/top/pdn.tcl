# ce_top power grid

set design_input $::env(BUILD_DIR)/floorplan.odb
source $::env(FLOW_DIR)/common/read.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 straps aligned to the dump buffer
# The rows beside the dump buffer end at its halo. A strap that falls just inside the halo
# leaves those rails fed from their far end alone, 5 um away in the first grid of the narrower
# column, so the set is shifted until a strap stands on the rails' ends east of the buffer.
set block [ord::get_db_block]
set buffer_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        set buffer_east [expr {max($buffer_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}
if {$buffer_east == 0} {
    error "pdn: no dump-buffer macro placed"
}
lassign $strap_m5 width spacing pitch
set rail_end [expr {$buffer_east + max($macro_halo, $slice_halo)}]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set offset [expr {fmod($rail_end + $width / 2 + $strap_m5_inset - $core_x0, $pitch)}]
lappend strap_m5 [format %.3f $offset]
puts [format "pdn: M5 straps from %.3f um, every %.3f um" [expr {$core_x0 + $offset}] $pitch]

# The straps on the signal pins' layers (M5 to M7) end at the core, 0.54 um inside the die, so
# that no pin at the die's edge stands beside a strap's end. Run 16 left 197 end-of-line and
# short violations there after detailed routing.
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {layer strap} [list M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
        -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Slices: their M5 strap pins meet the top's M6 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $blocks -halo [list $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M5 M6}

# Dump buffer: its M4 supply rails meet the top's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

source $::env(FLOW_DIR)/common/check_supply.tcl

write_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def
