# Scan twin of a plain flop, or nothing
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}
