# Spare gates

# Check the spare masters
# The tie cell stands in the middle of its group to keep the tie net short.
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
    ao21 AO21x1_ASAP7_75t_R
    oa21 OA21x2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
}
set group_width 0
set group_area 0.0
dict for {role master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */$master_name]] == 0} {
        error "spares: no master $master_name in the libraries"
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $master_name]} {
            error "spares: $master_name is barred by dont_use $pattern"
        }
    }
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cut the core into tiles that end at the fence edges
proc tile_edges {start end size} {
    set count [expr {max(1, round(double($end - $start) / $size))}]
    set edges {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend edges [expr {$start + ($end - $start) * $index / $count}]
    }
    return $edges
}
set tile_size [expr {20.0 * $dbu}]
set core [$block getCoreArea]
set fence [lindex [[$block findRegion $region_name] getBoundaries] 0]
set columns {}
foreach {start end inside} [list [$core xMin] [$fence xMin] 0 [$fence xMin] [$fence xMax] 1 [$fence xMax] [$core xMax] 0] {
    set edges [tile_edges $start $end $tile_size]
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        lappend columns [list $x0 $x1 $inside]
    }
}
set band_edges [tile_edges [$core yMin] [$core yMax] $tile_size]
proc tile_at {x y} {
    global columns band_edges
    set column 0
    while {$column < [llength $columns] - 1 && $x >= [lindex $columns $column 1]} {
        incr column
    }
    set band 0
    while {$band < [llength $band_edges] - 2 && $y >= [lindex $band_edges $band+1]} {
        incr band
    }
    return "$column,$band"
}

# Record the spans that cells and keep-outs take in each row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set used_spans [dict create]
set blocked_spans [dict create]
proc mark_spans {spans_name x0 y0 x1 y1} {
    global core row_height
    upvar #0 $spans_name spans
    set index [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
    for {} {[$core yMin] + $index * $row_height < $y1} {incr index} {
        dict lappend spans $index [list $x0 $x1]
    }
}

# Keep the spares a halo off macros and blockages
# Detailed placement ignores the soft blockages of the bank pin channels, so
# a spare placed right at a channel edge could be pushed into it.
set keep_off [expr {round($macro_halo * $dbu)}]
proc mark_keep_off {box} {
    global keep_off
    mark_spans blocked_spans [expr {[$box xMin] - $keep_off}] [expr {[$box yMin] - $keep_off}] \
        [expr {[$box xMax] + $keep_off}] [expr {[$box yMax] + $keep_off}]
}
foreach blockage [$block getBlockages] {
    mark_keep_off [$blockage getBBox]
}

# Measure the placed cells of each tile
set cell_area 0.0
set tile_width [dict create]
set tile_x [dict create]
set tile_y [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        mark_keep_off $box
        continue
    }
    mark_spans used_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile [tile_at $x $y]
    dict incr tile_width $tile [$master getWidth]
    dict incr tile_x $tile [expr {[$master getWidth] * $x}]
    dict incr tile_y $tile [expr {[$master getWidth] * $y}]
}

# Find the row windows of each tile
# The rows already stop short of the macros and of the domain gap, so a
# window never crosses the fence edge.
set windows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set middle [expr {[$box yMin] + $row_height / 2}]
    lassign [$row getOrigin] origin
    foreach column $columns {
        set x0 [expr {max([$box xMin], [lindex $column 0])}]
        set x1 [expr {min([$box xMax], [lindex $column 1])}]
        if {$x1 - $x0 >= $group_width} {
            dict lappend windows [tile_at $x0 $middle] \
                [list $index $x0 $x1 [$box yMin] $origin [$row getSpacing] [$row getOrient]]
        }
    }
}

# Share the groups out by the placed width of each tile
set spare_share 0.01
set group_count [expr {max(1, round($spare_share * $cell_area / $group_area))}]
set total_width 0
dict for {tile width} $tile_width {
    if {[dict exists $windows $tile]} {
        incr total_width $width
    }
}
set tile_groups [dict create]
set remainders {}
set given 0
dict for {tile width} $tile_width {
    if {![dict exists $windows $tile]} {
        continue
    }
    set exact [expr {double($group_count) * $width / $total_width}]
    dict set tile_groups $tile [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $tile [expr {$exact - int($exact)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$group_count - $given - 1}]] {
    dict incr tile_groups [lindex $entry 0]
}
puts [format "Spares: %.1f um2 of placed cells in %d tiles, %d groups of %.3f um2 to add" \
    $cell_area [dict size $tile_width] $group_count $group_area]

# Find the free run of sites nearest a point
proc find_spot {tile_windows spans_list centre_x centre_y width} {
    global row_height
    set best {}
    set best_cost ""
    foreach window $tile_windows {
        lassign $window index x0 x1 row_y origin site orient
        set distance_y [expr {abs($row_y + $row_height / 2 - $centre_y)}]
        if {$best_cost ne "" && $distance_y >= $best_cost} {
            continue
        }
        set busy [list [list $x1 $x1]]
        foreach spans $spans_list {
            if {![dict exists $spans $index]} {
                continue
            }
            foreach span [dict get $spans $index] {
                if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
                    lappend busy $span
                }
            }
        }
        set free $x0
        foreach span [lsort -integer -index 0 $busy] {
            lassign $span start end
            set low [expr {$origin + (($free - $origin + $site - 1) / $site) * $site}]
            set high [expr {$origin + (($start - $origin) / $site) * $site - $width}]
            if {$high >= $low} {
                set x [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $site) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x + $width / 2 - $centre_x) + $distance_y}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $index $x $row_y $orient]
                    set best_cost $cost
                }
            }
            set free [expr {max($free, $end)}]
        }
    }
    return $best
}

# Place each tile's groups around its centre of placed logic
# A group finds free sites if it can. Where global placement left none in
# the tile, the group goes on the nearest row clear of macros and blockages,
# and detailed placement moves the cells it overlaps.
set region_group [$block findGroup $region_name]
set spares {}
set tie_nets {}
set number 0
set crowded 0
for {set band 0} {$band < [llength $band_edges] - 1} {incr band} {
    for {set column 0} {$column < [llength $columns]} {incr column} {
        set tile "$column,$band"
        if {![dict exists $tile_groups $tile]} {
            continue
        }
        set in_fence [lindex $columns $column 2]
        set centre_x [expr {[dict get $tile_x $tile] / [dict get $tile_width $tile]}]
        set centre_y [expr {[dict get $tile_y $tile] / [dict get $tile_width $tile]}]
        for {set count 0} {$count < [dict get $tile_groups $tile]} {incr count} {
            set spot [find_spot [dict get $windows $tile] [list $used_spans $blocked_spans] $centre_x $centre_y $group_width]
            if {$spot eq ""} {
                set spot [find_spot [dict get $windows $tile] [list $blocked_spans] $centre_x $centre_y $group_width]
                incr crowded
            }
            if {$spot eq ""} {
                error "spares: tile $tile has no row window clear of macros and blockages"
            }
            lassign $spot index x y orient
            dict lappend used_spans $index [list $x [expr {$x + $group_width}]]

            set prefix [format "%sspare_g%03d" [expr {$in_fence ? "u_region." : ""}] $number]
            set tie_net [odb::dbNet_create $block ${prefix}_low]
            lappend tie_nets $tie_net
            dict for {role master_name} $spare_cells {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${prefix}_$role]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || ($role eq "tie" && [$iterm isOutputSignal])} {
                        $iterm connect $tie_net
                    }
                }
                if {$in_fence} {
                    $region_group addInst $inst
                }
                lappend spares $inst
                incr x [$master getWidth]
            }
            incr number
        }
    }
}
puts "Spares: $number groups placed, [expr {$number - $crowded}] on free sites, $crowded over placed cells"

# Connect the supplies, then keep the spares
# The supply pins are joined before the spares are marked, because a pin of
# a dont_touch instance can't be connected any more.
connect_supplies
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Write the spare list for later changes
set list_file [open $results_dir/spares.txt w]
puts $list_file "name master domain x_um y_um"
set spare_area 0.0
set domain_groups [dict create $always_on_net 0 $switched_net 0]
foreach inst $spares {
    set master [$inst getMaster]
    set domain [[[$inst findITerm VDD] getNet] getName]
    lassign [$inst getLocation] x y
    puts $list_file [format "%s %s %s %.3f %.3f" [$inst getName] [$master getName] $domain \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_tie [$inst getName]]} {
        dict incr domain_groups $domain
    }
}
close $list_file
puts [format "Spares: %d groups, %d cells, %.1f um2, %.2f%% of %.0f um2 of cells, %d groups on %s, %d on %s" \
    $number [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area \
    [dict get $domain_groups $always_on_net] $always_on_net [dict get $domain_groups $switched_net] $switched_net]
puts "Spares: list written to $results_dir/spares.txt"
