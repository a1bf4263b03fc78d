# Libraries, design and constraints of one level at the slow corner
# The stage sets design_input to the netlist or to an earlier stage's database.

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source $::env(LEVEL_DIR)/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
if {![info exists corner]} {
    set corner SS
}

# Liberty, standard cells first for the ps time unit
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt $vt_list {
    foreach {group date} $lib_dates {
        set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
        if {![file exists $file]} {
            set file $file.gz
        }
        read_liberty $file
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
foreach block $blocks {
    read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
}

# LEF, or the database with its own copy
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        set tag [string map {VT {}} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $::env(BLOCK_VIEWS)/$block.lef
    }
    read_verilog $design_input
    link_design $design
}

# Constraints
# A constraint that matches nothing is an error here, not a warning.
with_output_to_variable sdc_text {read_sdc $::env(SDC)}
puts $sdc_text
foreach line [split $sdc_text "\n"] {
    if {[regexp -nocase {not found|does nothing|is empty} $line]} {
        error "constraints: $line"
    }
}

# Wire values
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
