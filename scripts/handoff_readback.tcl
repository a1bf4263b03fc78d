# Read-back of one level's hand-off views in one mode and corner, as chip integration reads them
# The session reads the kit's Liberty and the hand-off folder's files alone, and sources nothing of the project.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "READBACK BEGIN"
        puts "READBACK\terror\tsettings\tno $name"
        puts "READBACK END"
        exit 1
    }
    return $::env($name)
}
set top [setting READBACK_TOP]
set report_dir [setting READBACK_REPORT_DIR]

# Results are held back and printed as one block at the end, so that no message of the timer falls among them.
set results {}
proc result {args} {
    lappend ::results [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}
proc finish {code} {
    puts "READBACK BEGIN"
    foreach line $::results {
        puts "READBACK\t$line"
    }
    puts "READBACK END"
    exit $code
}
proc stop {stage message} {
    result error $stage $message
    finish 1
}
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    return [list $code $message $text]
}

# Liberty of the kit's cells and macros, and the slices' views at the top
foreach file [setting READBACK_LIBERTY] {
    if {[catch {read_liberty $file} message]} {
        stop liberty "$file: $message"
    }
}

# Netlist and link
if {[catch {read_verilog [setting READBACK_NETLIST]} message]} {
    stop netlist $message
}
lassign [captured [list link_design $top]] code linked text
foreach line [split $text \n] {
    if {[regexp {not found|black box} $line]} {
        result unlinked [string trim $line]
    }
}
if {$code || !$linked} {
    stop link "$top did not link"
}
result cells [sta::network_leaf_instance_count]

# Parasitics
lassign [captured [list read_spef [setting READBACK_SPEF]]] code message text
if {$code} {
    stop parasitics $message
}
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        result spef_message $line
    }
}
lassign [captured {report_parasitic_annotation -report_unannotated}] code message text
if {$code || ![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    stop annotation "report_parasitic_annotation gave no counts"
}
# A driver whose net reaches no load has no wire to extract (an unused carry output, for one).
proc has_loads {name} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $net]} {
        set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs] > 0}
}
set counts [dict create unannotated 0 partial 0]
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
        set section [expr {$kind eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver] && [has_loads $driver]} {
        dict incr counts $section
        if {[dict get $counts $section] <= 10} {
            result unannotated_driver $driver
        }
    }
}
result annotation [dict get $counts unannotated] [dict get $counts partial]

# Constraints
# Every message while the SDC is read counts, a name that matches nothing above all.
lassign [captured [list read_sdc [setting READBACK_SDC]]] code message text
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        result sdc_message $line
    }
}
if {$code} {
    stop sdc $message
}
result clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

# Constraint coverage
lassign [captured {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}] code message text
set problems 0
foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
        result check_setup [string trim $line]
        incr problems
    }
}
result check_setup_lines $problems

# Worst slack, setup and hold, over every endpoint
foreach {kind side} {setup max hold min} {
    set worst [worst_slack -$side]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set ends "none"
    if {$path ne ""} {
        set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    result slack $kind [format %.3f $worst] $ends
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 \
        > [file join $report_dir $kind.rpt]
}
finish 0
