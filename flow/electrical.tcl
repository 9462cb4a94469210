# Electrical repair with the scan controls free

# Lift case analysis from the scan controls, run a command, then read the
# mode's constraints again and restore the parasitics
# The timer gives a net that case analysis holds constant no transition, so
# neither the repair nor the count sees its slew or load, while the sign-off
# command checks both on every net.
proc with_scan_controls_free {body restore} {
    global sdc_file held_ports
    foreach port $held_ports {
        unset_case_analysis [get_ports $port]
    }
    set result [uplevel #0 $body]
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    uplevel #0 $restore
    return $result
}

# Count slew and load violations on every net
proc electrical_violation_count {restore} {
    return [with_scan_controls_free {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
    } $restore]
}
