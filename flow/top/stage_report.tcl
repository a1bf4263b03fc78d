# Stage reports: timing by corner, and the clock at the registers, the port registers and the SRAMs

proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((?:clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock report: no clock arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2.0}
}

# Worst setup and hold slack and total negative slack of one corner
# The top has several path groups (clk, pclk, asynchronous), so the worst of them counts.
proc corner_slack {corner delay} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end}
    set slacks [regexp -all -inline {\s[-0-9.]+ \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
        error "timing report: no $delay path at $corner"
    }
    return [tcl::mathfunc::min {*}[lmap entry $slacks {lindex $entry 0}]]
}

proc timing_report {file stage} {
    global clock_corners
    set handle [open $file a]
    foreach corner $clock_corners {
        puts $handle [format "%s %s setup wns %.1f ps, hold wns %.1f ps" $stage $corner \
            [corner_slack $corner max] [corner_slack $corner min]]
    }
    puts $handle [format "%s setup tns %.1f ps, hold tns %.1f ps (worst over corners)" $stage \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $handle
}

proc clock_report {file} {
    global clock_corners

    # Registers that a data port reaches, and those that drive one
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set port_cells {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        if {[get_full_name $cell] ne ""} {
            dict set port_cells [get_full_name $cell] 1
        }
    }
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins [get_pins [$inst getName]/clk]
        }
    }

    set handle [open $file w]
    foreach corner $clock_corners {
        set registers {}
        set ports {}
        # The core clock's registers only, because the APB registers run on pclk
        foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
                continue
            }
            set arrival [clock_arrival $pin $corner]
            lappend registers $arrival
            if {[dict exists $port_cells [get_full_name $cell]]} {
                lappend ports $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set low [tcl::mathfunc::min {*}$ports]
        set high [tcl::mathfunc::max {*}$ports]
        puts $handle [format "%s registers %d, insertion mean %.1f ps, min %.1f, max %.1f" $corner [llength $registers] \
            $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
        puts $handle [format "%s port registers %d, insertion %.1f to %.1f ps, worst %.1f ps from the mean" $corner \
            [llength $ports] $low $high [expr {max($high - $mean, $mean - $low)}]]
        foreach pin $sram_pins {
            set arrival [clock_arrival $pin $corner]
            puts $handle [format "%s macro %s at %.1f ps, %+.1f ps from the mean" $corner [get_full_name $pin] \
                $arrival [expr {$arrival - $mean}]]
        }
    }
    close $handle
    with_output_to_variable skew_text {report_clock_skew -setup}
    with_output_to_variable hold_skew_text {report_clock_skew -hold}
    with_output_to_variable latency_text {report_clock_latency}
    set handle [open $file a]
    puts $handle $skew_text
    puts $handle $hold_skew_text
    puts $handle $latency_text
    close $handle
    puts [exec cat $file]
}

proc path_report {file} {
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $file
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
}
