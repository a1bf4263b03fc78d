# laypnr hooks of the top: those of both levels, and the top's own

source [file join [file dirname [info script]] layout_hooks.tcl]

# No repair against crosstalk
# laypnr's repairs otherwise give sharper edges to every net into or over a hardened block,
# which no limit of the libraries or the constraints asks for: at the top's first global route
# that put 12,768 buffers on 12,238 nets over the slices, and routing overflowed.
proc hook_timing_aim {} {
    set_signoff_parts -noise_cures 0
}
