# Scan stitching by location

# Collect the scan flops on each side of the fence
proc is_region_inst {inst} {
    global region_name
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [$group getName] eq $region_name}]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set region_flops {}
set always_on_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[is_region_inst $inst]} {
            lappend region_flops $inst
        } else {
            lappend always_on_flops $inst
        }
    }
}
set flop_total [expr {[llength $region_flops] + [llength $always_on_flops]}]
puts "Scan: $flop_total flops, [llength $region_flops] of them in the fence"

# Choose the region's chain count that makes the longest chain shortest
proc longest_chain {region_count other_count region_chains chain_total} {
    set region_longest [expr {($region_count + $region_chains - 1) / $region_chains}]
    set other_longest [expr {($other_count + $chain_total - $region_chains - 1) / ($chain_total - $region_chains)}]
    return [expr {max($region_longest, $other_longest)}]
}
set best_region_chains 1
for {set chains 1} {$chains < $scan_chain_count} {incr chains} {
    if {[longest_chain [llength $region_flops] [llength $always_on_flops] $chains $scan_chain_count] <
        [longest_chain [llength $region_flops] [llength $always_on_flops] $best_region_chains $scan_chain_count]} {
        set best_region_chains $chains
    }
}

# Find the clamped scan outputs
proc input_pins {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}
proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The RTL ties the data input of a scan clamp low until stitching, so the
# input on a tie cell, or on no driver at all, is the one to take the chain
proc clamp_data_pin {inst} {
    set data ""
    foreach iterm [input_pins $inst] {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            if {$data ne ""} {
                error "scan: both inputs of clamp [$inst getName] are tied"
            }
            set data $iterm
        }
    }
    if {$data eq ""} {
        error "scan: clamp [$inst getName] has no tied input to take the chain"
    }
    return $data
}
proc port_driver {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no port $port_name"
    }
    return [net_driver [$bterm getNet]]
}

# Walk back from a scan output through buffers to its clamp, if it has one
proc output_clamp {port_name} {
    global clamp_pattern
    set driver [port_driver $port_name]
    for {set depth 0} {$driver ne "NULL" && $depth < 4} {incr depth} {
        set inst [$driver getInst]
        if {[regexp $clamp_pattern [$inst getName]]} {
            return $inst
        }
        set inputs [input_pins $inst]
        if {[llength $inputs] != 1} {
            break
        }
        set driver [net_driver [[lindex $inputs 0] getNet]]
    }
    return NULL
}
set clamped_outputs {}
set open_outputs {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    if {[output_clamp "$scan_out_port\[$index\]"] ne "NULL"} {
        lappend clamped_outputs $index
    } else {
        lappend open_outputs $index
    }
}
# A scan clamp that the region does not need carries an always-on chain,
# which is safe because scan mode holds every clamp open
set region_chains [expr {min($best_region_chains, [llength $clamped_outputs])}]
puts "Scan: [llength $clamped_outputs] scan outputs leave through clamps (bits $clamped_outputs), the fence needs $best_region_chains chains"
if {$region_chains == 0} {
    error "scan: no scan output leaves through a clamp, so the region's chains can't be stitched"
}
if {$region_chains < $best_region_chains} {
    puts "WARNING: only $region_chains scan outputs are clamped, $best_region_chains region chains would make the longest chain shortest"
}
set region_ports [lrange $clamped_outputs 0 [expr {$region_chains - 1}]]
set always_on_ports [concat [lrange $clamped_outputs $region_chains end] $open_outputs]

# Order the flops along a serpentine of horizontal bands and cut it into chains of equal length
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}
proc cut_chains {ordered count} {
    set chains {}
    set start 0
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($total * ($chain + 1)) / $count}]
        lappend chains [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}
set band_dbu [expr {round($serpentine_band * $dbu)}]
set chains [concat \
    [cut_chains [serpentine $region_flops $band_dbu] $region_chains] \
    [cut_chains [serpentine $always_on_flops $band_dbu] [expr {$scan_chain_count - $region_chains}]]]
set chain_ports [concat $region_ports $always_on_ports]

# Keep a synchronizer's first stage off the end of every chain
set moved_ends 0
set checked_chains {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set position $last
    while {$position > 0 && [regexp $sync_first_stage_pattern [[lindex $chain $position] getName]]} {
        incr position -1
    }
    if {$position != $last} {
        set end [lindex $chain $position]
        set chain [lreplace $chain $position $position]
        lappend chain $end
        incr moved_ends
    }
    lappend checked_chains $chain
}
set chains $checked_chains

# Drive the scan enable pins through a two-level buffer tree, built on each
# side of the fence so that the region's buffers sit on its own supply
set enable_net [$block findNet $scan_enable_port]
set enable_master [$db findMaster $scan_enable_buffer]
set region_group [$block findGroup $region_name]
proc add_buffer {master name input_net location in_region} {
    global region_group
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    if {$in_region} {
        $region_group addInst $buffer
    }
    return $output
}
proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [inst_centre [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
set enable_sinks [dict create 0 {} 1 {}]
foreach iterm [$enable_net getITerms] {
    dict lappend enable_sinks [is_region_inst [$iterm getInst]] $iterm
}
set buffer_count 0
dict for {in_region sinks} $enable_sinks {
    if {[llength $sinks] == 0} {
        continue
    }
    set by_inst [dict create]
    foreach iterm $sinks {
        dict set by_inst [$iterm getInst] $iterm
    }
    set ordered_sinks [lmap inst [serpentine [dict keys $by_inst] $band_dbu] {dict get $by_inst $inst}]
    set leaf_groups [cut_chains $ordered_sinks [expr {([llength $ordered_sinks] + $scan_enable_leaf_fanout - 1) / $scan_enable_leaf_fanout}]]
    set mid_count [expr {([llength $leaf_groups] + $scan_enable_leaf_fanout - 1) / $scan_enable_leaf_fanout}]
    set mid_groups [cut_chains $leaf_groups $mid_count]
    foreach mid_group $mid_groups {
        set mid_sinks [concat {*}$mid_group]
        set mid_net [add_buffer $enable_master scan_enable_mid_$buffer_count $enable_net [centroid $mid_sinks] $in_region]
        incr buffer_count
        foreach leaf_group $mid_group {
            set leaf_net [add_buffer $enable_master scan_enable_leaf_$buffer_count $mid_net [centroid $leaf_group] $in_region]
            incr buffer_count
            foreach iterm $leaf_group {
                $iterm connect $leaf_net
            }
        }
    }
}
puts "Scan: $buffer_count buffers in the scan enable tree"

# Stitch each chain from its scan input to its scan output
set tie_cells {}
foreach chain $chains port $chain_ports {
    set previous [[$block findBTerm "$scan_in_port\[$port\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set driver [port_driver "$scan_out_port\[$port\]"]
    set clamp [output_clamp "$scan_out_port\[$port\]"]
    set feed ""
    if {$clamp ne "NULL"} {
        set feed [clamp_data_pin $clamp]
    } elseif {$driver ne "NULL" && [llength [input_pins [$driver getInst]]] == 1} {
        set feed [lindex [input_pins [$driver getInst]] 0]
    }

    # Give a scan output that a tie cell drives a buffer of its own, on a
    # net of its own where the tie net has other loads
    if {$feed eq ""} {
        set out_port [$block findBTerm "$scan_out_port\[$port\]"]
        set out_net [$out_port getNet]
        if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 1} {
            set out_net [odb::dbNet_create $block scan_out_net_$port]
            $out_port connect $out_net
        } elseif {$driver ne "NULL"} {
            $driver disconnect
        }
        if {$driver ne "NULL"} {
            lappend tie_cells [$driver getInst]
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$port]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $out_net
            }
        }
        set feed [lindex [input_pins $buffer] 0]
        $buffer setLocation {*}[inst_centre [lindex $chain end]]
        $buffer setPlacementStatus PLACED
    }
    set old_net [$feed getNet]
    $feed connect $previous
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend tie_cells [$iterm getInst]
            }
        }
    }
}

# Remove tie cells that now drive nothing
set removed 0
foreach inst [lsort -unique $tie_cells] {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    if {$loads == 0 && [string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

# Report the chains
set lengths [lmap chain $chains {llength $chain}]
puts "Scan: [llength $chains] chains on scan ports $chain_ports, lengths $lengths"
puts "Scan: $region_chains chains in the fence, $moved_ends chain ends moved off synchronizers, $removed tie cells removed"
