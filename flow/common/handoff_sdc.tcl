# Constraints of one mode, written out from the final layout for the hand-off
# The port budgets count from the register nearest the mean clock arrival, which the SDC finds on
# the extracted layout. All three corners are loaded, so that one register serves them all.

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source $::env(LEVEL_DIR)/settings.tcl

# Liberty at every corner
set corners {SS TT FF}
define_corners {*}$corners
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    foreach vt $vt_list {
        foreach {group date} $lib_dates {
            set file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
            if {![file exists $file]} {
                set file $file.gz
            }
            read_liberty -corner $corner $file
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
}

# Final layout and its parasitics
read_db $::env(BUILD_DIR)/final.odb
foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
}

# Constraints as built, with the clocks propagated
# A constraint that matches nothing is an error here, not a warning.
set ::clock_tree_built 1
with_output_to_variable sdc_text {read_sdc $::env(SDC)}
puts $sdc_text
foreach line [split $sdc_text "\n"] {
    if {[regexp -nocase {not found|does nothing|is empty} $line]} {
        error "constraints: $line"
    }
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)

# Each reference register's clock arrival against the mean, for the header of the written file
set written [open $::env(SDC_OUT)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
close $written
set notes [open $::env(SDC_OUT).arrivals w]
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    foreach clock [all_clocks] {
        set head "([get_name $clock] ^) r "
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at < 0} continue
            scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
            set mean [mean_clock_arrival [get_name $clock] $corner]
            puts $notes [format "%s %s %s %.1f %.1f" [get_name $clock] $name $corner [expr {($early + $late) / 2}] $mean]
        }
    }
}
close $notes
