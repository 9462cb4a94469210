# Scan chain order by clock arrival

# Follow a net forward through buffers and inverters and collect the pins it reaches
proc scan_net_loads {net} {
    set loads {}
    set nets [list $net]
    set buffers {}
    while {[llength $nets] > 0} {
        set current [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

# Trace a chain from its scan input port to its last flop
# Returns the flops, the net that feeds the first one and the buffers met on
# the way.
proc scan_trace_chain {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan order: no port $port_name"
    }
    set flops {}
    set head ""
    set all_buffers {}
    set net [$bterm getNet]
    while {1} {
        lassign [scan_net_loads $net] loads buffers
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend next $iterm
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan order: [llength $next] scan inputs follow [$net getName] on the chain from $port_name"
        }
        lappend all_buffers {*}$buffers
        set flop [[lindex $next 0] getInst]
        if {$head eq ""} {
            set head [[lindex $next 0] getNet]
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
        error "scan order: no flop on the chain from $port_name"
    }
    return [list $flops $head $all_buffers]
}

# Find the pin that takes a chain's last flop to its scan output
proc scan_chain_feed {port_name last_flop} {
    set block [ord::get_db_block]
    lassign [scan_net_loads [[$last_flop findITerm QN] getNet]] loads buffers
    set reached [dict create [[[$last_flop findITerm QN] getNet] getId] 1]
    foreach buffer $buffers {
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set reached [[$iterm getNet] getId] 1
            }
        }
    }
    set net [[$block findBTerm $port_name] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {$inst eq $last_flop} {
            return [list NULL $buffers]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                if {[dict exists $reached [[$iterm getNet] getId]]} {
                    return [list $iterm $buffers]
                }
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "scan order: no path from [$last_flop getName] to $port_name"
}

# Order one chain's flops by the arrival of their clock leaves
# Leaves are taken latest first in bands of the given width, and nearest
# first within a band, so that every hop runs from a flop clocked no more
# than one band earlier than the next.
proc scan_order_chain {flops band corner start} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {leaf members} $groups {
        set arrival [scan_clock_arrival "[[lindex $members 0] getName]/CLK" $corner]
        if {$arrival eq ""} {
            error "scan order: no clock arrival at [[lindex $members 0] getName]"
        }
        lappend keyed [list $arrival $leaf]
    }
    set keyed [lsort -real -decreasing -index 0 $keyed]
    set bands {}
    set current {}
    set top ""
    foreach entry $keyed {
        lassign $entry arrival leaf
        if {$top eq "" || $arrival < $top - $band} {
            if {[llength $current] > 0} {
                lappend bands $current
            }
            set current {}
            set top $arrival
        }
        lappend current $leaf
    }
    lappend bands $current

    set position $start
    set ordered {}
    foreach leaves $bands {
        set pending [dict create]
        foreach leaf $leaves {
            foreach flop [dict get $groups $leaf] {
                dict set pending $flop $leaf
            }
        }
        while {[dict size $pending] > 0} {
            set nearest ""
            set nearest_distance ""
            dict for {flop leaf} $pending {
                lassign [scan_flop_location $flop] x y
                set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $flop
                    set nearest_distance $distance
                }
            }

            # Take the whole leaf of the nearest flop, nearest first
            set leaf [dict get $pending $nearest]
            set members {}
            dict for {flop flop_leaf} $pending {
                if {$flop_leaf eq $leaf} {
                    lappend members $flop
                }
            }
            while {[llength $members] > 0} {
                set best 0
                set best_distance ""
                set index 0
                foreach flop $members {
                    lassign [scan_flop_location $flop] x y
                    set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set flop [lindex $members $best]
                set members [lreplace $members $best $best]
                dict unset pending $flop
                lappend ordered $flop
                set position [scan_flop_location $flop]
            }
        }
    }
    return $ordered
}

# Read a flop's clock arrival on whichever clock reaches it
# The APB registers run on pclk in the functional modes, where their hops to
# and from clk registers have no hold check.
proc scan_clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((clk|pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Name the clock that reaches a flop
proc scan_flop_clock {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((clk|pclk) \^\) r } $text -> clock]} {
        return ""
    }
    return $clock
}

proc scan_flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a pin to another net, also on a cell kept as built
# The scan output clamps are kept from repair, but their data pin carries
# the chain.
proc scan_reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Stitch every chain again in clock order
proc scan_order_chains {band corner} {
    global scan_chain_count scan_in_port scan_out_port sync_first_stage_pattern
    set block [ord::get_db_block]
    set old_buffers {}
    set lengths {}
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        set in_port "$scan_in_port\[$index\]"
        set out_port "$scan_out_port\[$index\]"
        lassign [scan_trace_chain $in_port] flops head buffers
        lassign [scan_chain_feed $out_port [lindex $flops end]] feed tail_buffers
        lappend old_buffers {*}$buffers {*}$tail_buffers
        set start [scan_flop_location [lindex $flops 0]]
        set ordered [scan_order_chain $flops $band $corner $start]

        # End on a clk register that is no synchronizer's first stage
        # The APB registers run on pclk in the functional modes and arrive
        # earliest, so the order puts them last, where they would drive the
        # scan output across clocks.
        set last [expr {[llength $ordered] - 1}]
        set position $last
        while {$position > 0 && ([regexp $sync_first_stage_pattern [[lindex $ordered $position] getName]] ||
                                 [scan_flop_clock "[[lindex $ordered $position] getName]/CLK" $corner] ne "clk")} {
            incr position -1
        }
        if {$position != $last} {
            set end [lindex $ordered $position]
            set ordered [lreplace $ordered $position $position]
            lappend ordered $end
        }

        # Connect the chain in its new order
        set previous $head
        foreach flop $ordered {
            scan_reconnect [$flop findITerm SI] $previous
            set previous [[$flop findITerm QN] getNet]
        }
        if {$feed eq "NULL"} {
            error "scan order: $out_port is driven by a flop directly"
        }
        scan_reconnect $feed $previous
        lappend lengths [llength $ordered]
    }

    # Remove the buffers that the old order left without loads
    set removed 0
    set pending [lsort -unique $old_buffers]
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $pending {
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                incr removed
                set changed 1
            } else {
                lappend kept $inst
            }
        }
        set pending $kept
    }
    puts "Scan order: $scan_chain_count chains stitched again by clock arrival, lengths $lengths, $removed buffers removed"
}
