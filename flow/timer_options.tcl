# Timer options for the hand-off sessions

# Time as sign-off does, with the router's own options
# Inputs of a gate that share a net are then timed one by one: with them
# timed as switching together, a port path on route 12 read 5.8 ps less hold.
proc apply_timer_options {} {
    if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
        uplevel #0 [list source $::env(PNR_OPTIONS)]
    }
}
