# Synthesis of one level with gatesyn, run from tools/flow.mk

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Standard cells at SS, one file each, in the order of VT_LIST
proc lib_files {vt} {
    global lib_dir
    set files {}
    foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                     OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                     SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend files $lib_dir/asap7sc7p5t_[format $pattern $vt]
    }
    return $files
}

# The first library sets the time unit (ps), so the macros' ns views come last.
foreach vt $::env(VT_LIST) {
    foreach file [lib_files $vt] {
        read_liberty $file
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
foreach file $::env(EXTRA_LIBS) {
    read_liberty $file
}

# Cells the level's settings bar from synthesis
if {[llength $::env(DONT_USE)] == 0} {
    error "no synthesis_dont_use in the level's settings"
}
set_dont_use $::env(DONT_USE)

# Sources from the level's file list
set sources {}
set includes {}
set list_dir [file dirname $::env(FILE_LIST)]
set handle [open $::env(FILE_LIST)]
foreach line [split [read $handle] "\n"] {
    regsub {//.*$|#.*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
            lappend includes {*}[split [string trimright $dir +] +]
        } elseif {[file exists $word]} {
            lappend sources $word
        } elseif {[file exists $list_dir/$word]} {
            lappend sources $list_dir/$word
        } else {
            error "file list $::env(FILE_LIST): no file $word"
        }
    }
}
close $handle

# Black boxes are declared by their own top module's source.
lappend sources {*}$::env(BOX_SOURCES)

set read_options [list -top $design]
foreach dir $includes {
    lappend read_options -include $dir
}
foreach box $::env(BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Registers as written
# Sign-off's rtl check pairs registers by name, so none may be joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# Instantiated clock gates stay, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high

# Results
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
