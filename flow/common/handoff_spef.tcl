# Parasitics of the final layout for the hand-off, extracted by the open tool from the final DEF
# The layout tool's own extraction gave nets up to 4.5 fF more than sign-off's and one path 13 ps
# longer (top run 25), so the hand-off takes the extraction that sign-off makes. The kit has one set
# of RC rules, and sign-off times its slow, typical and fast corners on it, so one file serves all.

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
source $::env(LEVEL_DIR)/settings.tcl

# Technology, cells and macros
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
read_def $::env(BUILD_DIR)/final.def

# Cut resistances
# The technology LEF gives the cuts none. The platform states them per cut layer in kilohms.
set rules [open $platform/setRC.tcl]
foreach line [split [read $rules] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rules

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$design.spef
