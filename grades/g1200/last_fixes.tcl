# Last setup fixes of the 1.2 GHz grade

# Speed up the delay cells of paths that keep too little setup slack
# Sign-off counts each port budget from a register that it picks itself,
# and read an input path into a root clock gate's enable 3.1 ps worse than
# the flow (grade 09). Such inputs carry a delay cell that hold repair put
# at the port for the registers on the same net, while the gate's own
# enable check has hold to spare. Each delay cell on a path under the margin
# is swapped for a faster cell, and the swap is kept only where the worst
# hold of every mode stays at the routed hold margin and the path gains.
set fix_margin [expr {$routed_setup_margin + 5.0}]
set faster_cells {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set hold_floor [expr {min($routed_hold_margin, [sta::worst_slack -min])}]
set swapped 0
set tried 0
foreach end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $fix_margin] {
    set end_pin [get_property $end endpoint]
    set slack [get_property $end slack]
    foreach point [get_property $end points] {
        set pin_name [get_full_name [get_property $point pin]]
        set slash [string last / $pin_name]
        if {$slash < 0} {
            continue
        }
        set db_inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$db_inst eq "NULL" || ![string match HB* [[$db_inst getMaster] getName]]} {
            continue
        }
        set original [$db_inst getMaster]
        foreach cell [lrange $faster_cells [expr {[lsearch $faster_cells [$original getName]] + 1}] end] {
            incr tried
            $db_inst swapMaster [[ord::get_db] findMaster $cell]
            set new_slack [get_property [lindex [find_timing_paths -to $end_pin -path_delay max -group_path_count 1] 0] slack]
            if {[sta::worst_slack -min] >= $hold_floor && $new_slack > $slack} {
                puts [format "Last fixes: %s from %s to %s, setup at %s from %.1f to %.1f ps" [$db_inst getName] \
                    [$original getName] $cell [get_full_name $end_pin] $slack $new_slack]
                set slack $new_slack
                set original [$db_inst getMaster]
                incr swapped
                set placed [lsearch -all -inline -not -exact $placed $db_inst]
            } else {
                $db_inst swapMaster $original
            }
        }
    }
}
puts [format "Last fixes: %d of %d swaps kept, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $swapped $tried [sta::worst_slack -max] [sta::worst_slack -min]]
