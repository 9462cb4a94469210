# Pin placement

# Sort the ports by edge
set edge_ports [dict create left {} right {} bottom {} top {}]
set unsorted {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    set edge ""
    dict for {side patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set edge $side
            }
        }
    }
    if {$edge eq ""} {
        lappend unsorted $name
    } else {
        dict lappend edge_ports $edge $name
    }
}
if {[llength $unsorted] > 0} {
    error "pins: no edge for [llength $unsorted] ports, such as [lrange $unsorted 0 4]"
}
dict for {side names} $edge_ports {
    puts "Pins: [llength $names] on the $side edge"
}

# Keep north and south pins off the macros flush with those edges
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[$box yMax] / double($dbu) > $core_y1 - 1.0} {
        lappend excluded -exclude [format "top:%.3f-%.3f" $x0 $x1]
    }
    if {[$box yMin] / double($dbu) < $core_y0 + 1.0} {
        lappend excluded -exclude [format "bottom:%.3f-%.3f" $x0 $x1]
    }
}

# Clock pin over the line-store channel nearest the middle of the north edge
set die_box [$block getDieArea]
set die_middle [expr {([$die_box xMin] + [$die_box xMax]) / (2.0 * $dbu)}]
set best_channel ""
foreach left [lrange $column_boxes 0 end-1] right [lrange $column_boxes 1 end] {
    set gap_x0 [lindex $left 2]
    set gap_x1 [lindex $right 0]
    if {$gap_x1 - $gap_x0 < 1.0} {
        continue
    }
    set centre [expr {($gap_x0 + $gap_x1) / 2.0}]
    if {$best_channel eq "" || abs($centre - $die_middle) < abs($best_channel - $die_middle)} {
        set best_channel $centre
    }
}
place_pin -pin_name $clock_port -layer [lindex $vertical_pin_layers 0] \
    -location [list $best_channel [expr {[$die_box yMax] / double($dbu)}]] -force_to_die_boundary
puts [format "Pins: %s at x %.3f um on the north edge" $clock_port $best_channel]

# Place the rest, signal ports of the always-on logic west of the fence on north and south
set always_on_span [format "%.3f-%.3f" 0.0 [expr {$fence_x0 - $domain_gap}]]
dict for {side names} $edge_ports {
    set names [lsearch -all -inline -not -exact $names $clock_port]
    switch $side {
        top - bottom {
            set_io_pin_constraint -pin_names $names -region $side:$always_on_span
        }
        default {
            set_io_pin_constraint -pin_names $names -region $side:*
        }
    }
}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers {*}$excluded
