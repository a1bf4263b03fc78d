# laypnr hooks of the top: those of both levels, and the top's own

source [file join [file dirname [info script]] layout_hooks.tcl]

# No repair against crosstalk
# laypnr's repairs otherwise give sharper edges to every net into or over a hardened block,
# which no limit of the libraries or the constraints asks for: at the top's first global route
# that put 12,768 buffers on 12,238 nets over the slices, and routing overflowed.
proc hook_timing_aim {} {
    set_signoff_parts -noise_cures 0
}

# Electrical repair that also buffers the nets of ports under case analysis
# scan_en is held at 0 by case analysis in the flow's constraints, so repair otherwise leaves
# its net of 8,600 scan-flop enables unbuffered: 493 ps of slew at SS against 320 in run 18.
proc hook_repair_design {args} {
    repair_design -case_ports {*}$args
}
