# Power of every instance of one level at TT, on the workload's activity

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "setting $name is not given"
    }
    return $::env($name)
}
proc stop {message} {
    puts "POWER ERROR $message"
    exit 1
}

# Views and parasitics
foreach file [setting POWER_LIBERTY] {
    if {[catch {read_liberty $file} message]} {
        stop "liberty $file: $message"
    }
}
if {[catch {read_verilog [setting POWER_NETLIST]} message]} {
    stop "netlist: $message"
}
if {[catch {link_design -no_black_boxes [setting POWER_TOP]} message]} {
    stop "link: $message"
}
if {[catch {read_spef [setting POWER_SPEF]} message]} {
    stop "spef: $message"
}

# Clocks, drivers and loads of the functional mode
if {[catch {read_sdc [setting POWER_SDC]} message]} {
    stop "sdc: $message"
}

# Activity of the workload as sign-off's power check wrote it: one entry a pin or input port,
# kept in the ::so namespace, which the file expects to exist.
namespace eval ::so {}
if {[catch {source [setting POWER_ACTIVITY]} message]} {
    stop "activity: $message"
}

# Cells with power, taps and fill left out
set cells [get_cells * -filter {ref_name !~ TAPCELL* && ref_name !~ FILLER* && ref_name !~ DECAP*}]
puts "POWER CELLS [llength $cells]"

# An output pin whose activity the file did not set falls back to the timer's default. Input
# pins take their driver's activity. The timer derives the outputs of macros and hardened blocks
# from their clock arcs, whatever the file sets, so only standard cells are counted.
set annotated 0
set defaulted 0
set standard [get_cells * -filter {ref_name =~ *_ASAP7_75t_* && ref_name !~ TAPCELL* && ref_name !~ FILLER* && ref_name !~ DECAP*}]
foreach pin [get_pins -of_objects $standard -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
    }
    if {[lindex [get_property $pin activity] 2] in {user clock}} {
        incr annotated
    } else {
        incr defaulted
    }
}
puts "POWER PINS $annotated $defaulted"

if {[catch {report_power -instances $cells -digits 9 -format json > [setting POWER_TABLE]} message]} {
    stop "report_power: $message"
}
puts "POWER END"
