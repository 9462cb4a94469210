# Floorplan and scan check

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/settings.tcl
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/place.odb"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$results_dir/floorplan.def"}]

# Targets of the specification
set utilization_target 53.0
set utilization_tolerance 2.0
set aspect_target 1.5
set aspect_tolerance 0.01
set least_macro_gap 14.0
set least_east_strip 14.0
set chain_target 16
set chain_excess 0.10
set top_signal_layer M7
set asynchronous_ports {rst_n presetn pwr_sw_iso}

set failures 0
proc result {passed name detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
foreach file [list $placed_db $floorplan_def] {
    if {![file exists $file]} {
        puts "FAIL inputs: $file is missing"
        exit 1
    }
}

# Read the placed design
read_db $placed_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "Checking $placed_db"

# Utilization at the floorplan, from its DEF, with taps and macros
set def_handle [open $floorplan_def]
set in_components 0
set floorplan_area 0.0
set floorplan_instances 0
while {[gets $def_handle line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            result 0 utilization "floorplan DEF names an unknown master $master_name"
            continue
        }
        if {[$master getType] ni {CORE_SPACER}} {
            set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr floorplan_instances
        }
    }
}
close $def_handle
set utilization [expr {100.0 * $floorplan_area / ($core_width * $core_height)}]
result [expr {$floorplan_instances > 0 && abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.2f%% at the floorplan (%d instances, %.1f um2 over a %.1f x %.1f um core), target %.0f +- %.0f" \
        $utilization $floorplan_instances $floorplan_area $core_width $core_height $utilization_target $utilization_tolerance]

# Outline aspect
set core_aspect [expr {$core_width / $core_height}]
set die_aspect [expr {[um [$die dx]] / [um [$die dy]]}]
result [expr {abs($core_aspect - $aspect_target) <= $aspect_tolerance && abs($die_aspect - $aspect_target) <= $aspect_tolerance}] aspect \
    [format "core %.4f, die %.4f, target %.2f" $core_aspect $die_aspect $aspect_target]

# Macros: placed, inside the core, apart from each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "[$inst getName] leaves the core"
    }
}
result [expr {[llength $macros] == 13 && [llength $macro_faults] == 0}] macros \
    "[llength $macros] macros placed and fixed inside the core[expr {[llength $macro_faults] ? ": [lrange $macro_faults 0 3]" : ""}]"

# Gaps between macros, and to the core edge, hold no row or are wide enough for rows with taps
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc gap_between {a0 a1 b0 b1} {
    return [expr {max($b0 - $a1, $a0 - $b1)}]
}
set gap_faults {}
foreach first $macros {
    set a [$first getBBox]
    foreach {edge gap} [list west [um [expr {[$a xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$a xMax]}]] \
                             south [um [expr {[$a yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$a yMax]}]]] {
        if {$gap >= $row_height && $gap < $least_macro_gap} {
            lappend gap_faults [format "%s %.2f um from the %s core edge" [$first getName] $gap $edge]
        }
    }
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set b [$second getBBox]
        set gap_x [um [gap_between [$a xMin] [$a xMax] [$b xMin] [$b xMax]]]
        set gap_y [um [gap_between [$a yMin] [$a yMax] [$b yMin] [$b yMax]]]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend gap_faults "[$first getName] overlaps [$second getName]"
        } elseif {$gap_y < 0 && $gap_x >= $row_height && $gap_x < $least_macro_gap} {
            lappend gap_faults [format "%s and %s %.2f um apart" [$first getName] [$second getName] $gap_x]
        } elseif {$gap_x < 0 && $gap_y >= $row_height && $gap_y < $least_macro_gap} {
            lappend gap_faults [format "%s and %s %.2f um apart" [$first getName] [$second getName] $gap_y]
        }
    }
}
result [expr {[llength $gap_faults] == 0}] macro_gaps \
    "under a row height or at least $least_macro_gap um[expr {[llength $gap_faults] ? ": [lrange $gap_faults 0 3]" : ""}]"

# Pin edge of every macro, from its signal pins
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x0 [$box xMax]
    set x1 [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            set x0 [expr {min($x0, [$pin xMin])}]
            set x1 [expr {max($x1, [$pin xMax])}]
        }
    }
    if {$x1 - [$box xMin] < [$box dx] / 10} {
        return west
    } elseif {[$box xMax] - $x0 < [$box dx] / 10} {
        return east
    }
    return mixed
}

# Orientation: banks face their ports, and each macro's pin edge faces a free channel
set orientation_faults {}
set faced 0
foreach inst $macros {
    set name [$inst getName]
    set edge [pin_edge $inst]
    set master_name [[$inst getMaster] getName]
    if {[regexp $group0_pattern $name] && $edge ne "west"} {
        lappend orientation_faults "$name faces $edge, not ports 0 to 3"
    }
    if {[regexp $region_pattern $name] && $edge ne "east"} {
        lappend orientation_faults "$name faces $edge, not ports 4 to 7"
    }
    set box [$inst getBBox]
    set channel [expr {$master_name eq "fakeram7_64x256" ? $bank_channel : $least_macro_gap}]
    set reach [expr {round($channel * $dbu) - 10}]
    if {$edge eq "west"} {
        set front [list [expr {[$box xMin] - $reach}] [$box xMin]]
    } elseif {$edge eq "east"} {
        set front [list [$box xMax] [expr {[$box xMax] + $reach}]]
    } else {
        lappend orientation_faults "$name has pins on both edges"
        continue
    }
    if {[lindex $front 0] < [$core xMin] || [lindex $front 1] > [$core xMax]} {
        lappend orientation_faults "$name faces the core edge"
        continue
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [lindex $front 1] && [$other_box xMax] > [lindex $front 0] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend orientation_faults "[$other getName] blocks the pin channel of $name"
        }
    }
    incr faced
}
result [expr {[llength $orientation_faults] == 0}] macro_orientation \
    "$faced macros face a free channel of their logic[expr {[llength $orientation_faults] ? ": [lrange $orientation_faults 0 3]" : ""}]"

# Line-store macros face each other in pairs across their channel
set pairing_faults {}
foreach inst $macros {
    if {![string match fakeram_256x* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set partner ""
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {$edge eq "east" && [pin_edge $other] eq "west" && [$other_box xMin] >= [$box xMax]} {
            set partner $other
        }
        if {$edge eq "west" && [pin_edge $other] eq "east" && [$other_box xMax] <= [$box xMin]} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        lappend pairing_faults "[$inst getName] has no facing partner"
    }
}
result [expr {[llength $pairing_faults] == 0}] linestore_pairs \
    "line-store macros in facing pairs[expr {[llength $pairing_faults] ? ": [lrange $pairing_faults 0 3]" : ""}]"

# Keep-outs: a soft blockage in front of every bank's pins, no cell or row in a macro halo
set blockage_faults {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set box [$inst getBBox]
    set front_x [expr {[pin_edge $inst] eq "west" ? [$box xMin] - 1000 : [$box xMax] + 1000}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $front_x && [$area xMax] >= $front_x &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && [um [$area dx]] >= $least_macro_gap} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend blockage_faults "[$inst getName] has no soft blockage of $least_macro_gap um over its pin channel"
    }
}
result [expr {[llength $blockage_faults] == 0}] pin_channel_blockages \
    "soft blockages over the bank pin channels[expr {[llength $blockage_faults] ? ": [lrange $blockage_faults 0 3]" : ""}]"

set halo_dbu [expr {round($macro_halo * $dbu)}]
set halo_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_dbu && [$box xMax] > [$mbox xMin] - $halo_dbu &&
            [$box yMin] < [$mbox yMax] + $halo_dbu && [$box yMax] > [$mbox yMin] - $halo_dbu} {
            lappend halo_faults "[$inst getName] within [format %.1f $macro_halo] um of [$macro getName]"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin] && [$box yMin] < [$mbox yMax] && [$box yMax] > [$mbox yMin]} {
            lappend halo_faults "row [$row getName] runs under [$macro getName]"
        }
    }
}
result [expr {$macro_halo >= 1.0 && [llength $halo_faults] == 0}] macro_halos \
    "no cell or row within [format %.1f $macro_halo] um of a macro[expr {[llength $halo_faults] ? ": [llength $halo_faults] faults, such as [lrange $halo_faults 0 2]" : ""}]"

# Pins on their edges, on signal layers, clock near the middle of the north edge
proc layer_number {name} {
    if {[regexp {^M([0-9]+)$} $name -> number]} {
        return $number
    }
    return 99
}
set top_number [layer_number $top_signal_layer]
set pin_faults {}
set pin_count 0
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set box [$bterm getBBox]
    set actual ""
    if {[$box xMin] <= $die_x0} {
        set actual left
    } elseif {[$box xMax] >= $die_x1} {
        set actual right
    } elseif {[$box yMin] <= $die_y0} {
        set actual bottom
    } elseif {[$box yMax] >= $die_y1} {
        set actual top
    }
    if {$expected eq "" || $actual ne $expected} {
        lappend pin_faults "$name on '$actual', expected '$expected'"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[layer_number [[$shape getTechLayer] getName]] > $top_number} {
                lappend pin_faults "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
    incr pin_count
}
result [expr {[llength $pin_faults] == 0}] pin_sides \
    "$pin_count signal pins on their edges at or below $top_signal_layer[expr {[llength $pin_faults] ? ": [llength $pin_faults] faults, such as [lrange $pin_faults 0 3]" : ""}]"
set clock_box [[$block findBTerm $clock_port] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ($die_x0 + $die_x1) / 2.0) / ($die_x1 - $die_x0)}]
result [expr {[$clock_box yMax] >= $die_y1 && $clock_offset <= 0.1}] clock_pin \
    [format "%s on the north edge, %.1f%% of the width from the middle" $clock_port [expr {100 * $clock_offset}]]

# Routing layers of the flow
set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[layer_number $low] < 1 || [layer_number $high] > $top_number} {
        lappend layer_faults "range $range"
    }
}
foreach layer [concat $horizontal_pin_layers $vertical_pin_layers] {
    if {[layer_number $layer] > $top_number} {
        lappend layer_faults "pin layer $layer"
    }
}
result [expr {[llength $layer_faults] == 0}] routing_layers \
    "signals $signal_layers, clocks $clock_layers, pins on $horizontal_pin_layers $vertical_pin_layers, limit M1 to $top_signal_layer[expr {[llength $layer_faults] ? ": $layer_faults" : ""}]"

# Fence: one exclusive box, the region's cells inside it, all else outside, the east strip always on
set region [$block findRegion $region_name]
set group [$block findGroup $region_name]
if {$region eq "NULL" || $group eq "NULL" || [llength [$region getBoundaries]] != 1} {
    result 0 fence "no region $region_name with one box and a group"
    set fence_box ""
} else {
    set fence_box [lindex [$region getBoundaries] 0]
    set strip [um [expr {[$core xMax] - [$fence_box xMax]}]]
    set fence_faults {}
    set inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set in_box [expr {[$box xMin] >= [$fence_box xMin] && [$box xMax] <= [$fence_box xMax] &&
                          [$box yMin] >= [$fence_box yMin] && [$box yMax] <= [$fence_box yMax]}]
        set overlaps [expr {[$box xMin] < [$fence_box xMax] && [$box xMax] > [$fence_box xMin] &&
                            [$box yMin] < [$fence_box yMax] && [$box yMax] > [$fence_box yMin]}]
        set member [expr {[$inst getGroup] eq $group}]
        set type [[$inst getMaster] getType]
        if {[regexp $region_pattern [$inst getName]] && !$member} {
            lappend fence_faults "[$inst getName] is not in the fence group"
        }
        if {$member && !$in_box} {
            lappend fence_faults "[$inst getName] lies outside the fence"
        }
        if {!$member && $overlaps && $type ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
            lappend fence_faults "[$inst getName] of the always-on side lies in the fence"
        }
        if {[regexp $clamp_pattern [$inst getName]] && ($member || $overlaps)} {
            lappend fence_faults "clamp [$inst getName] is not on the always-on side"
        }
        if {$member} {
            incr inside
        }
    }
    result [expr {[$region getRegionType] eq "EXCLUSIVE" && $strip >= $least_east_strip && [llength $fence_faults] == 0}] fence \
        [format "%s exclusive, %d cells inside, east strip %.2f um%s" $region_name $inside $strip \
            [expr {[llength $fence_faults] ? ": [llength $fence_faults] faults, such as [lrange $fence_faults 0 3]" : ""}]]
}

# Supplies: the fence's cells on the switched net, every other cell on the always-on net
set supply_faults {}
set switched_count 0
foreach inst [$block getInsts] {
    set power [$inst findITerm VDD]
    if {$power eq "NULL"} {
        continue
    }
    set net [$power getNet]
    set member [expr {$group ne "NULL" && [$inst getGroup] eq $group}]
    if {$net eq "NULL"} {
        lappend supply_faults "[$inst getName]/VDD unconnected"
    } elseif {$member && [$net getName] ne $switched_net} {
        lappend supply_faults "[$inst getName] of the fence on [$net getName]"
    } elseif {!$member && [$net getName] eq $switched_net && $fence_box ne ""} {
        lassign [$inst getLocation] x y
        if {$x < [$fence_box xMin] || $x >= [$fence_box xMax]} {
            lappend supply_faults "[$inst getName] outside the fence on $switched_net"
        }
    }
    if {$net ne "NULL" && [$net getName] eq $switched_net} {
        incr switched_count
    }
    set ground [$inst findITerm VSS]
    if {$ground ne "NULL" && ([$ground getNet] eq "NULL" || [[$ground getNet] getName] ne $ground_net)} {
        lappend supply_faults "[$inst getName]/VSS not on $ground_net"
    }
}
result [expr {[llength $supply_faults] == 0}] supplies \
    "$switched_count instances on $switched_net[expr {[llength $supply_faults] ? ": [llength $supply_faults] faults, such as [lrange $supply_faults 0 3]" : ""}]"

# Scan flops only
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } else {
        lappend plain_flops "[$inst getName] ([$master getName])"
    }
}
result [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] scan_flops \
    "[llength $flops] scan flops, [llength $plain_flops] other sequential cells[expr {[llength $plain_flops] ? ", such as [lrange $plain_flops 0 3]" : ""}]"

# Trace the chains from each scan input through buffers and clamps
proc is_pass_cell {inst} {
    global clamp_pattern
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    if {[regexp $clamp_pattern [$inst getName]]} {
        return 1
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
proc next_in_chain {net} {
    global scan_out_port clamp_pattern
    set found {}
    set through_clamp 0
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry current clamped
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $clamped]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst $clamped]
            } elseif {[is_pass_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$clamped || [regexp $clamp_pattern [$inst getName]]}]]
                    }
                }
            }
        }
    }
    return $found
}
set chains {}
set chain_faults {}
set chained [dict create]
for {set index 0} {$index < $chain_target} {incr index} {
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "no net on $scan_in_port\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set chain {}
    set ending ""
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            lappend chain_faults "$scan_in_port\[$index\] chain breaks after [llength $chain] flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object clamped
        if {$kind eq "port"} {
            set ending [list $object $clamped]
            break
        }
        if {[dict exists $chained [$object getName]]} {
            lappend chain_faults "[$object getName] is on two chains"
            break
        }
        dict set chained [$object getName] 1
        lappend chain $object
        set net [[$object findITerm QN] getNet]
    }
    lappend chains [list $index $chain $ending]
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
result [expr {[llength $chains] == $chain_target && [llength $chain_faults] == 0 && $unchained == 0}] scan_chains \
    "[llength $chains] chains hold [dict size $chained] of [llength $flops] scan flops[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"

# Chains stay on one side of the fence, in balanced lengths, and leave the region through clamps
set region_lengths {}
set other_lengths {}
set side_faults {}
foreach entry $chains {
    lassign $entry index chain ending
    if {[llength $chain] == 0} {
        continue
    }
    set members [lmap flop $chain {expr {[$flop getGroup] eq $group && $group ne "NULL"}}]
    set in_region [lindex $members 0]
    if {[lsearch -exact $members [expr {!$in_region}]] >= 0} {
        lappend side_faults "chain $index crosses the fence"
    }
    if {$in_region} {
        lappend region_lengths [llength $chain]
        if {$ending eq "" || ![lindex $ending 1]} {
            lappend side_faults "region chain $index leaves without a clamp"
        }
    } else {
        lappend other_lengths [llength $chain]
    }
}
set region_flop_count 0
foreach flop $flops {
    if {$group ne "NULL" && [$flop getGroup] eq $group} {
        incr region_flop_count
    }
}
proc spread {lengths} {
    if {[llength $lengths] == 0} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
}
set best_longest ""
set best_count 0
for {set count 1} {$count < $chain_target} {incr count} {
    set longest [expr {max(($region_flop_count + $count - 1) / $count,
                           ([llength $flops] - $region_flop_count + $chain_target - $count - 1) / ($chain_target - $count))}]
    if {$best_longest eq "" || $longest < $best_longest} {
        set best_longest $longest
        set best_count $count
    }
}
set all_lengths [concat $region_lengths $other_lengths]
set longest [expr {[llength $all_lengths] ? [tcl::mathfunc::max {*}$all_lengths] : 0}]
set limit [expr {(1.0 + $chain_excess) * [llength $flops] / $chain_target}]
result [expr {[llength $side_faults] == 0}] chain_sides \
    "[llength $region_lengths] region chains, [llength $other_lengths] always-on chains[expr {[llength $side_faults] ? ": [lrange $side_faults 0 3]" : ""}]"
result [expr {[llength $region_lengths] == $best_count}] region_chain_count \
    "$region_flop_count region flops in [llength $region_lengths] chains, $best_count makes the longest chain shortest"
result [expr {[spread $region_lengths] <= 1 && [spread $other_lengths] <= 1}] chain_balance \
    "lengths [lsort -integer $region_lengths] in the fence and [lsort -integer -unique $other_lengths] outside"
result [expr {$longest > 0 && $longest <= $limit}] chain_length \
    [format "longest chain %d flops, limit %.1f (a sixteenth of %d plus %.0f%%)" $longest $limit [llength $flops] [expr {100 * $chain_excess}]]

# No chain ends on a synchronizer's first stage
proc clock_roots {net {depth 0}} {
    set roots {}
    if {$net eq "NULL" || $depth > 20} {
        return $roots
    }
    foreach bterm [$net getBTerms] {
        lappend roots [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && (![string match ICG* [[$inst getMaster] getName]] || [[$input getMTerm] getName] eq "CLK")} {
                lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $roots]
}
proc data_source {net {depth 0}} {
    if {$net eq "NULL" || $depth > 8} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                return [list flop $inst]
            }
            if {[is_pass_cell $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        return [data_source [$input getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return ""
}
set sync_faults {}
foreach entry $chains {
    set last [lindex [lindex $entry 1] end]
    if {$last eq ""} {
        continue
    }
    set source [data_source [[$last findITerm D] getNet]]
    set crossing 0
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $asynchronous_ports} {
        set crossing 1
    }
    if {[lindex $source 0] eq "flop" &&
        [clock_roots [[[lindex $source 1] findITerm CLK] getNet]] ne [clock_roots [[$last findITerm CLK] getNet]]} {
        set crossing 1
    }
    if {$crossing || [regexp $sync_first_stage_pattern [$last getName]]} {
        lappend sync_faults "chain [lindex $entry 0] ends on [$last getName]"
    }
}
result [expr {[llength $sync_faults] == 0 && [llength $chains] > 0}] chain_ends \
    "no chain ends on a synchronizer's first stage[expr {[llength $sync_faults] ? ": $sync_faults" : ""}]"

# Scan enable through a buffer tree
set enable_faults {}
set enable_net [$block findNet $scan_enable_port]
set direct_loads [llength [$enable_net getITerms]]
foreach flop $flops {
    set net [[$flop findITerm SE] getNet]
    set depth 0
    while {$net ne "NULL" && $net ne $enable_net && $depth < 10} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_pass_cell $driver]} {
            break
        }
        set net ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
        incr depth
    }
    if {$net ne $enable_net} {
        lappend enable_faults "[$flop getName]/SE is not driven from $scan_enable_port"
    }
}
result [expr {[llength $enable_faults] == 0 && $direct_loads <= 64}] scan_enable \
    "every SE pin reached from $scan_enable_port through buffers, $direct_loads loads on the port net[expr {[llength $enable_faults] ? ": [llength $enable_faults] faults, such as [lrange $enable_faults 0 2]" : ""}]"

# Verdict
if {$failures > 0} {
    puts "Floorplan check: $failures checks failed"
    exit 1
}
puts "Floorplan check: all checks passed"
exit 0
