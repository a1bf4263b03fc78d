# Constraints of one mode, written out from the final layout for the hand-off
# The port budgets count from one register's clock pin, which must serve all three corners.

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

# Reference register of each clock
# Sign-off takes, at each corner alone, the register whose arrival midway between early and late is
# nearest the mean, and times setup from its late arrival and hold from its early one. Registers with
# nearly the same midpoint spread their early and late arrivals differently, so the hand-off counts
# from the register whose early and late arrivals come nearest those of sign-off's register at every
# corner. Sign-off's registers are read from the constraints that it ran with.
proc register_arrivals {clock corners} {
    set head "([get_name $clock] ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                dict set found [get_full_name $pin] $corner [list $early $late]
            }
        }
    }
    return $found
}

proc signoff_reference {clock corner} {
    set path [file join $::env(SIGNOFF_TIMING) $corner effective.sdc]
    if {![file exists $path]} {
        error "reference: no sign-off constraints $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline -- $pattern $text] { set pin }]]
    if {[llength $pins] != 1} {
        error "reference: $path names [llength $pins] reference registers of $clock"
    }
    return [lindex $pins 0]
}

set written [open $::env(SDC_OUT)]
set sdc_text [read $written]
close $written
set notes [open $::env(SDC_OUT).arrivals w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $name]
    if {![regexp -- $pattern $sdc_text -> written_pin]} continue
    set arrivals [register_arrivals $clock $corners]
    set complete [dict filter $arrivals script {pin times} { expr {[dict size $times] == [llength $corners]} }]

    # Sign-off's register and the mean at each corner
    set targets {}
    foreach corner $corners {
        set total 0.0
        dict for {pin times} $complete {
            set total [expr {$total + [tcl::mathop::+ {*}[dict get $times $corner]] / 2}]
        }
        set mean [expr {$total / [dict size $complete]}]
        set pin [signoff_reference $name $corner]
        if {![dict exists $complete $pin]} {
            error "reference: sign-off's register $pin of $name has no arrival at every corner here"
        }
        dict set targets $corner [list $pin $mean {*}[dict get $complete $pin $corner]]
    }

    # Register nearest all three
    set ranked {}
    dict for {pin times} $complete {
        set off 0.0
        foreach corner $corners {
            lassign [dict get $times $corner] early late
            lassign [dict get $targets $corner] target mean target_early target_late
            set off [expr {max($off, abs($early - $target_early), abs($late - $target_late))}]
        }
        lappend ranked [list $off $pin]
    }
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    set sdc_text [string map [list "\[get_pins \{$written_pin\}\]" "\[get_pins \{$chosen\}\]"] $sdc_text]
    foreach corner $corners {
        lassign [dict get $complete $chosen $corner] early late
        lassign [dict get $targets $corner] target mean target_early target_late
        puts $notes [format "%s %s %s %.1f %.1f %.1f %s %.1f %.1f" $name $chosen $corner $early $late $mean \
            $target $target_early $target_late]
    }
}
close $notes
set written [open $::env(SDC_OUT) w]
puts -nonewline $written $sdc_text
close $written
