# Flat timing of one mode and corner, with every hardened block linked in from its own netlist

# Settings from the driver
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set block_module [setting FLAT_BLOCK_MODULE]
set block_clock [setting FLAT_BLOCK_CLOCK clk]
set estimate [setting FLAT_ESTIMATE 0]
set path_count [setting FLAT_PATH_COUNT 5]
set report_dir [setting FLAT_REPORT_DIR .]
set listed_count 10
if {![info exists prefix]} {
    set prefix FLAT
}

# Results are held back and printed as one block at the end, so that no message of the timer falls among them.
set results {}
proc result {args} {
    lappend ::results [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
}
proc finish {code} {
    puts "$::prefix BEGIN"
    foreach line $::results {
        puts "$::prefix\t$line"
    }
    puts "$::prefix END"
    exit $code
}
proc stop {stage message} {
    result error $stage $message
    finish 1
}
proc captured {script {echo 1}} {
    sta::redirect_string_begin
    set code [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$echo} {
        puts -nonewline $text
    }
    return [list $code $message $text]
}
proc stamp {stage} {
    set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
    puts "$stage done at $seconds s"
    result seconds $stage $seconds
}
proc in_block {name} {
    expr {[lsearch -exact $::blocks [lindex [split $name /] 0]] >= 0}
}
set started [clock milliseconds]
result session $mode $corner $top $estimate

# Liberty
foreach file [setting FLAT_LIBERTY] {
    if {[catch {read_liberty $file} message]} {
        stop liberty "$file: $message"
    }
}
stamp liberty

# Netlists, blocks first, and the link
# No Liberty view of a block is read, so each block instance links to its own module and is timed from its gates.
foreach file [setting FLAT_NETLISTS] {
    if {[catch {read_verilog $file} message]} {
        stop netlist "$file: $message"
    }
}
lassign [captured [list link_design -no_black_boxes $top]] code linked text
foreach line [split $text \n] {
    if {[regexp {not found} $line]} {
        result unlinked [string trim $line]
    }
}
if {$code || !$linked} {
    stop link "$top did not link"
}
result cells [sta::network_leaf_instance_count]
set blocks {}
if {$block_module ne ""} {
    if {[llength [get_lib_cells -quiet */$block_module]]} {
        stop link "a Liberty view of $block_module is loaded"
    }
    foreach instance [get_cells -quiet -filter "ref_name == $block_module" *] {
        set name [get_full_name $instance]
        lappend blocks $name
        result block $name [llength [get_cells -quiet $name/*]]
    }
}
stamp link

# Parasitics, as pairs of instance path and file, with - for the top
proc read_parasitics {} {
    foreach {path file} [setting FLAT_SPEF] {
        if {$path eq "-"} {
            set code [catch {read_spef $file} message]
        } else {
            set code [catch {read_spef -path $path $file} message]
        }
        if {$code} {
            stop parasitics "$file: $message"
        }
    }
}
read_parasitics
stamp parasitics

# Constraints
# The port budgets in the SDC ask for the mean clock arrival, which is measured only once the tree is declared built.
set ::clock_tree_built 1
set sdc [setting FLAT_SDC]
if {![file readable $sdc]} {
    stop sdc "$sdc: not readable"
}
lassign [captured [list read_sdc $sdc]] code message text
foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        result sdc_message $line
    }
}
if {$code} {
    stop sdc "$sdc: $message"
}

# Block macro derates
set block_sdc [setting FLAT_BLOCK_SDC]
if {$block_sdc ne ""} {
    if {![file readable $block_sdc]} {
        stop sdc "$block_sdc: not readable"
    }
    lassign [captured [list read_sdc $block_sdc]] code message text
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            result sdc_message $line
        }
    }
    if {$code} {
        stop sdc "$block_sdc: $message"
    }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
stamp constraints

# The timer keeps each net's reduced load from the first arrival that the SDC asked for, so a load set later in the SDC
# reaches the delays only when the parasitics are read again.
read_parasitics
stamp parasitics_again

# Annotation
# In an estimate the top's own nets have no parasitics by design. Only drivers inside the blocks are judged there, and
# only for nets with no parasitics at all, because every net that leaves a block is partly the top's.
lassign [captured {report_parasitic_annotation -report_unannotated}] code message text
if {$code || ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop annotation "report_parasitic_annotation gave no counts"
}
# A driver whose net reaches no load has no delay to annotate (an unread input port, for one).
proc has_loads {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            return 1
        }
        set net [get_nets -quiet -of_objects $pin]
    }
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs] > 0}
}
set section ""
set drivers {}
set counts [dict create unannotated 0 partial 0]
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
        set section [expr {$kind eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        if {(!$estimate || ($section eq "unannotated" && [in_block $driver])) && [has_loads $driver]} {
            lappend drivers $driver
            dict incr counts $section
        }
    }
}
set unannotated [dict get $counts unannotated]
set partial [dict get $counts partial]
if {$estimate} {
    set partial 0
}
result annotation $unannotated $partial
foreach driver [lrange $drivers 0 [expr {$listed_count - 1}]] {
    result unannotated_driver $driver
}
stamp annotation

if {[info exists load_only]} {
    return
}

# Constraint coverage
lassign [captured {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}] code message text
set setup_problems 0
foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
        result check_setup [string trim $line]
        incr setup_problems
    }
}
result check_setup_lines $setup_problems
stamp check_setup

# Slack, total negative slack and violating endpoints
proc slack_text {value} {
    if {$value eq "" || [string is double -strict $value] == 0} {
        return none
    }
    format %.3f $value
}
proc path_line {kind label path} {
    result path $kind $label [slack_text [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach {kind side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violators {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            dict set violators [get_full_name [get_property $path endpoint]] 1
        }
    }
    result slack $kind [slack_text $worst] [slack_text $total] [dict size $violators]
    set rank 0
    set worst_paths [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack]
    foreach path $worst_paths {
        if {[incr rank] > $path_count} {
            break
        }
        path_line $kind $rank $path
    }
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > [file join $report_dir $kind.rpt]
}
stamp slack

# Register to register, which is what the hierarchy adds to each level's own timing
set registers [all_registers]
foreach {kind side} {setup max hold min} {
    set worst ""
    set violators 0
    foreach path [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr violators
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    # One path a group, and the worst of the groups (clk, pclk, the crossings' path delays)
    if {$worst eq ""} {
        foreach path [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    result internal $kind [slack_text $worst] $violators
}
stamp internal

# Port paths, against the level's own reference
# The SDC counts each port budget from the register nearest the mean clock arrival at the
# registers (at_mean_arrival). Flat, that mean takes in the slices' registers as well, so the
# register that it picks moves with the slices' balance: in top run 25 it moved the fetch inputs'
# hold by 9 ps. The level's own sign-off takes the mean over the level's own registers alone, the
# slices being macros there. Each port path is judged here against the register nearest that
# mean, by moving its slack by the difference between the two registers' clock arrivals, late
# where the path launches at the reference for setup or captures at it for hold, early otherwise.
# The timer gives a reference pin no common path with the register at the other end, so the move
# is exact.
proc rise_arrival {pin clock} {
    lassign [captured [list report_arrival -digits 6 $pin] 0] code message text
    set name [get_name $clock]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f } $line -> found early late] && $found eq $name
            && [string is double -strict $early] && [string is double -strict $late]} {
            set origin [sta::time_sta_ui [lindex [$clock waveform] 0]]
            return [list [expr {$early - $origin}] [expr {$late - $origin}]]
        }
    }
    return ""
}
if {![array exists ::clock_arrival::chosen]} {
    stop reference "the SDC chose no reference register by at_mean_arrival"
}
set shifts {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set reference $::clock_arrival::chosen($key)
    set clock [get_clocks [lindex [split $key ,] 0]]
    set name [get_name $clock]
    # The level's own registers of this clock: standard cells outside the blocks
    set own {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[in_block [get_full_name $pin]] || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
            continue
        }
        set times [rise_arrival $pin $clock]
        if {$times ne ""} {
            lappend own [list $pin [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
        }
    }
    if {![llength $own]} {
        stop reference "no register of the level's own on $name"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $own {lindex $entry 1}]] / [llength $own]}]
    set nearest [lindex [lsort -real -index 1 [lmap entry $own {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
    set sdc_times [rise_arrival $reference $clock]
    set own_times [rise_arrival $nearest $clock]
    if {$sdc_times eq "" || $own_times eq ""} {
        stop reference "no rising arrival of $name at a reference register"
    }
    dict set shifts $name early [expr {[lindex $own_times 0] - [lindex $sdc_times 0]}]
    dict set shifts $name late [expr {[lindex $own_times 1] - [lindex $sdc_times 1]}]
    result reference $name [get_full_name $reference] [format %.3f [expr {([lindex $sdc_times 0] + [lindex $sdc_times 1]) / 2.0}]] \
        [get_full_name $nearest] [format %.3f [expr {([lindex $own_times 0] + [lindex $own_times 1]) / 2.0}]] [format %.3f $mean]
}
foreach {kind side} {setup max hold min} {
    foreach direction {input output} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -path_delay $side -from [all_inputs] -group_path_count 10000000 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 10000000 -endpoint_path_count 1]
        }
        set worst ""
        set as_read ""
        set violators {}
        set worst_path ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || $slack > 1e20} {
                continue
            }
            set moved $slack
            # A port budget counts from its reference register; a bound without a clock stays as it is.
            foreach end {input output} property {startpoint_clock endpoint_clock} {
                set clock [get_property $path $property]
                if {$clock in {"" NULL} || ![dict exists $shifts [get_name $clock]]} {
                    continue
                }
                set port [get_property $path [expr {$end eq "input" ? "startpoint" : "endpoint"}]]
                if {![llength [get_ports -quiet [get_full_name $port]]]} {
                    continue
                }
                set shift [dict get $shifts [get_name $clock]]
                if {$end eq "input"} {
                    set moved [expr {$side eq "max" ? $moved - [dict get $shift late] : $moved + [dict get $shift early]}]
                } else {
                    set moved [expr {$side eq "max" ? $moved + [dict get $shift early] : $moved - [dict get $shift late]}]
                }
            }
            if {$moved < 0} {
                dict set violators [get_full_name [get_property $path endpoint]] 1
            }
            if {$worst eq "" || $moved < $worst} {
                set worst $moved
                set worst_path $path
            }
            if {$as_read eq "" || $slack < $as_read} {
                set as_read $slack
            }
        }
        result port $kind $direction [slack_text $worst] [dict size $violators] [slack_text $as_read]
        if {$worst_path ne ""} {
            result path port_$kind $direction [slack_text $worst] [get_full_name [get_property $worst_path startpoint]] \
                [get_full_name [get_property $worst_path endpoint]]
        }
    }
}
stamp ports

# Paths across a block's boundary, between its gates and the top's own registers
# Each search runs from the registers that drive the blocks' pins to the endpoints that those pins reach. A search
# from every top register through every block pin took minutes.
proc top_register {name} {
    expr {[string first / $name] >= 0 && ![in_block $name]}
}
if {[llength $blocks]} {
    foreach label {top_to_block block_to_top} {
        set starts($label) {}
        set ends($label) {}
    }
    foreach block $blocks {
        foreach pin [get_pins -of_objects [get_cells $block]] {
            if {[get_name $pin] eq $block_clock} {
                continue
            }
            set label [expr {[get_property $pin direction] eq "input" ? "top_to_block" : "block_to_top"}]
            foreach start [get_fanin -to $pin -flat -startpoints_only] {
                if {[string first / [get_full_name $start]] >= 0} {
                    lappend starts($label) $start
                }
            }
            lappend ends($label) {*}[get_fanout -from $pin -flat -endpoints_only]
        }
    }
    foreach {kind side} {setup max hold min} {
        foreach label {top_to_block block_to_top} {
            set found ""
            if {[llength $starts($label)] && [llength $ends($label)]} {
                foreach path [find_timing_paths -path_delay $side -from $starts($label) -to $ends($label) \
                                  -group_path_count 100 -sort_by_slack] {
                    set start [get_full_name [get_property $path startpoint]]
                    set end [get_full_name [get_property $path endpoint]]
                    if {$label eq "top_to_block" ? [top_register $start] && [in_block $end]
                                                 : [in_block $start] && [top_register $end]} {
                        set found $path
                        break
                    }
                }
            }
            if {$found eq ""} {
                result path boundary_$kind $label none - -
                continue
            }
            path_line boundary_$kind $label $found
            report_checks -path_delay $side -from [get_cells -of_objects [get_property $found startpoint]] \
                -to [get_property $found endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
                > [file join $report_dir ${kind}_$label.rpt]
        }
    }
    stamp boundary
}

finish 0
