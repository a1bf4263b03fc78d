# Mean clock insertion delay of a routed block, one corner a session, written beside its views
# The timing view carries only the block's earliest and latest register (min and max
# clock_tree_path), and the midpoint of the two lay 14 ps after the mean register of the slice at
# SS (309.0 against 295.0 ps in flat timing of top run 25), because a few registers stand far
# behind the rest. The top's tree balances the slices by their mean register, so that figure is
# measured here on the same layout, wires and constraints as the views, with the clock pin driven
# by an ideal edge as in the views.

set corner $::env(CORNER)
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/final.odb
source $::env(FLOW_DIR)/common/read.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/$::env(VIEW_SPEF)

# Registers of the core clock, without clock gates and macros, as the top counts its own
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock insertion: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
}
if {![llength $arrivals]} {
    error "clock insertion: no registers on clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set file $::env(VIEW_DIR)/${design}_${corner}_insertion.txt
set handle [open $file w]
puts $handle [format "clk insertion %.1f ps, mean of %d registers from %.1f to %.1f ps, at %s" $mean \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $corner]
close $handle
puts [exec cat $file]
