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

# Take a delay buffer off the gate of late port registers
# Sign-off holds the clock of every register at a port within 5% of the
# period (41.65 ps) of the mean of those registers. On grade 20 four
# registers of the region group came 52.7 ps after the mean at SS, behind
# the delay buffers that give the group's registers back the time that its
# raised gate took, and the clock tree's overshoot at SS. Hung on the
# group's trunk instead (grade 21), they met the window but saw a 72 ps
# clock edge at TT, against 60 ps. The first delay buffer after the gate of
# a late register is therefore taken out, which moves every register of the
# gate earlier, as long as some register is late and the worst setup slack
# stays; the stage stops if a port register is still outside the window,
# and the hold repair pads what the earlier clock takes from hold.
proc port_skew_registers {} {
    set block [ord::get_db_block]
    set skipped {clk pclk scan_en scan_mode rst_n presetn pwr_sw_iso}
    set found [dict create]
    foreach direction {INPUT OUTPUT} {
        set seen [dict create]
        set pending {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getName] ni $skipped && [$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
        while {[llength $pending] > 0} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $seen [$net getId]] || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set register [regexp {^(SDF|DFF)} [$master getName]]
                set sequential [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
                if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                    if {$register && [[$iterm getMTerm] getName] in {D SI}} {
                        dict set found [$inst getName] $inst
                    } elseif {!$sequential} {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                                lappend pending [$other getNet]
                            }
                        }
                    }
                } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                    if {$register} {
                        dict set found [$inst getName] $inst
                    } elseif {!$sequential} {
                        foreach other [$inst getITerms] {
                            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                                lappend pending [$other getNet]
                            }
                        }
                    }
                }
            }
        }
    }
    return [dict values $found]
}
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set skew_window [expr {0.05 * [get_property [get_clocks clk] period]}]
set skew_margin 10.0
set arrivals [dict create]
foreach inst [port_skew_registers] {
    set arrival [slow_arrival "[$inst getName]/CLK"]
    if {$arrival ne ""} {
        dict set arrivals $inst $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

proc late_port_registers {registers mean window} {
    set late {}
    foreach inst $registers {
        set arrival [slow_arrival "[$inst getName]/CLK"]
        if {$arrival ne "" && abs($arrival - $mean) > $window} {
            lappend late [list $inst $arrival]
        }
    }
    return $late
}
set moved 0
set setup_floor [expr {min($routed_setup_margin, [sta::worst_slack -max])}]
while {1} {
    set late [late_port_registers [dict keys $arrivals] $mean [expr {$skew_window - $skew_margin}]]
    if {[llength $late] == 0} {
        break
    }

    # Find the gate above the first late register and its first delay buffer
    lassign [lindex $late 0] inst arrival
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set source [net_source $net]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
            break
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    set delay ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *_delay* [[$iterm getInst] getName]]} {
            set delay [$iterm getInst]
        }
    }
    if {$delay eq ""} {
        error [format "last fixes: %s lies %+.1f ps from the port registers' mean, with no delay buffer under its gate" \
            [$inst getName] [expr {$arrival - $mean}]]
    }

    # Bypass the buffer, and keep it out only where setup holds
    set delay_net [[$delay findITerm Y] getNet]
    set loads {}
    foreach iterm [$delay_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    $delay setDoNotTouch 0
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch $kept
    }
    if {[sta::worst_slack -max] < $setup_floor} {
        error [format "last fixes: taking %s out leaves setup at %.1f ps" [$delay getName] [sta::worst_slack -max]]
    }
    set frozen [lsearch -all -inline -not -exact $frozen $delay]
    set placed [lsearch -all -inline -not -exact $placed $delay]
    set delay_name [$delay getName]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    incr moved
    puts [format "Last fixes: %s taken out for %s at %+.1f ps from the port registers' mean, worst setup slack %.1f ps" \
        $delay_name [$inst getName] [expr {$arrival - $mean}] [sta::worst_slack -max]]
}
puts [format "Last fixes: %d delay buffers taken out, mean port register clock %.1f ps at SS, window %.1f ps" \
    $moved $mean $skew_window]

# Pad the hold that the earlier clocks took
if {$moved > 0 && [sta::worst_slack -min] < $routed_hold_margin} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
    set_dont_use $delay_cells
}
puts [format "Last fixes: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
