# Procedures of the layout stages

# Move cells that stay on the always-on supply out of the fence
# The legalizer would otherwise carry such a clock or repair buffer deep
# inside the fence out by a long way, or stop on it.
proc move_out_of_fence {} {
    global region_name domain_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fence [lindex [[$block findRegion $region_name] getBoundaries] 0]
    set gap [expr {round($domain_gap * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x + [$master getWidth] <= [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} {
            continue
        }
        set west [expr {[$fence xMin] - $gap - [$master getWidth]}]
        set east [expr {[$fence xMax] + $gap}]
        if {$x - $west < $east - $x} {
            $inst setLocation $west $y
        } else {
            $inst setLocation $east $y
        }
        incr moved
    }
    puts "Fence: $moved always-on cells moved out of the fence"
}

# Find the clock network, through every cell that is not a register or macro
proc clock_network_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    set pending {}
    foreach port {clk pclk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
                continue
            }
            dict set found [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}
