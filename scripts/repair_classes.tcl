# Slack and delay of the pins that repair_classes.py lists, in one timing session at SS and FF

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CLASSES\terror\tsetting $name missing"
        exit 1
    }
    return $::env($name)
}

# Libraries, each corner its own
define_corners SS FF
foreach corner {SS FF} {
    foreach file [setting CLASSES_LIBERTY_$corner] {
        if {[catch {read_liberty -corner $corner $file} message]} {
            puts "CLASSES\terror\tliberty $file: $message"
            exit 1
        }
    }
}

# Netlist, parasitics and constraints
if {[catch {read_verilog [setting CLASSES_NETLIST]} message]} {
    puts "CLASSES\terror\tnetlist: $message"
    exit 1
}
if {![link_design [setting CLASSES_TOP]]} {
    puts "CLASSES\terror\tlink failed"
    exit 1
}
proc read_parasitics {} {
    set slow [setting CLASSES_SPEF_SS]
    set fast [setting CLASSES_SPEF_FF]
    if {$slow eq $fast} {
        set code [catch {read_spef $slow} message]
    } else {
        set code [catch {read_spef -corner SS $slow; read_spef -corner FF $fast} message]
    }
    if {$code} {
        puts "CLASSES\terror\tparasitics: $message"
        exit 1
    }
}
read_parasitics
# The port budgets ask for the mean clock arrival, which the SDC measures only on a built tree.
set ::clock_tree_built 1
if {[catch {read_sdc [setting CLASSES_SDC]} message]} {
    puts "CLASSES\terror\tconstraints: $message"
    exit 1
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The reduced loads follow the constraints' port loads only when the parasitics are read again.
read_parasitics

# Pins: worst setup and hold slack and earliest arrivals over both corners
set handle [open [setting CLASSES_PINS]]
set missing 0
puts "CLASSES\tbegin"
while {[gets $handle name] >= 0} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts "CLASSES\tmissing\t$name"
        incr missing
        continue
    }
    set values {}
    foreach property {slack_max slack_min arrival_min_rise arrival_min_fall} {
        lappend values [get_property $pin $property]
    }
    puts "CLASSES\tpin\t$name\t[join $values \t]"
}
close $handle
puts "CLASSES\tend\t$missing"

# Early paths into the given endpoints: where each starts, and the clock arrivals at both ends
set handle [open [setting CLASSES_ENDPOINTS]]
while {[gets $handle name] >= 0} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts "CLASSES\tmissing\t$name"
        continue
    }
    set paths [find_timing_paths -path_delay min -to $pin]
    if {![llength $paths]} {
        puts "CLASSES\tnopath\t$name"
        continue
    }
    # A path from a register starts at its output, and its clock is read at the register's clock pin.
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set launch [get_pins -quiet [file dirname $start]/CLK]
    set capture [get_pins -quiet [file dirname $name]/CLK]
    if {![llength $launch] || ![llength $capture]} {
        puts "CLASSES\tnoclock\t$name\t$start"
        continue
    }
    puts "CLASSES\tpath\t$name\t$start\t[get_property $launch arrival_min_rise]\t[get_property $capture arrival_min_rise]"
}
close $handle
puts "CLASSES\tdone"

