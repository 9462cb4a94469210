# Clock tree stage

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/supply.tcl
source $flow_dir/fence.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the placement at the slow and the fast corner
source $flow_dir/corners.tcl
read_db $results_dir/place.odb
read_sdc $sdc_file

# The router's own options, for every timing of the stage
set hold_repair_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep flops and clock gates on RVT, and SLVT out of the tree
set_dont_use $dont_use_cells
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

set known_names [dict create]
foreach inst [$block getInsts] {
    dict set known_names [$inst getName] 1
}

set fence [lindex [[$block findRegion $region_name] getBoundaries] 0]

# Gather the root clock gates
set root_gates {}
foreach inst [$block getInsts] {
    if {[regexp {(^|\.)u_(clock_gate|gate_bist)\.u_icg$} [$inst getName]]} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != 15} {
    error "cts: found [llength $root_gates] root clock gates, expected 15"
}

# Find the free band under the clock pin, between the north and south macros
set clock_pin_box [[$block findBTerm $clock_port] getBBox]
set root_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set band_low [expr {[$core yMin] / double($dbu)}]
set band_high [expr {[$core yMax] / double($dbu)}]
set root_reach 10.0
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMax] < ($root_x - $root_reach) * $dbu || [$box xMin] > ($root_x + $root_reach) * $dbu} {
        continue
    }
    if {[$box yMin] + [$box yMax] < 2 * $core_middle * $dbu} {
        set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
    } else {
        set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
    }
}
set root_y [expr {($band_low + $band_high) / 2.0}]
puts [format "Clock tree: root gates at x %.2f um, band %.2f to %.2f um" $root_x $band_low $band_high]

# Place the root gates in two columns around the root
# The region's gates run on VDD_SW and stay in the fence, so they go to its
# west edge at the same height.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set always_on_index 0
set region_index 0
foreach inst $root_gates {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq $region_name} {
        set x [expr {[$fence xMin] + round(0.5 * $dbu)}]
        set index $region_index
        incr region_index
    } else {
        set x [expr {round(($root_x - 1.5 + 2.0 * ($always_on_index % 2)) * $dbu)}]
        set index [expr {$always_on_index / 2}]
        incr always_on_index
    }
    set y [expr {round($root_y * $dbu) + ($index - 3) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
puts "Clock tree: $always_on_index root gates at the root, $region_index at the fence"

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, balanced
# against nothing. They are hung on the register tree once it stands.
set macro_nets [dict create]
foreach inst $macros {
    set pin [$inst findITerm clk]
    dict set macro_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Build the tree
# Clock wires are estimated on M5, whose resistance is well under the
# platform's default for clocks.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 30
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L -max_skew $max_skew -no_gate_clones
set_propagated_clock [all_clocks]

set tree_names {}
foreach inst [$block getInsts] {
    if {![dict exists $known_names [$inst getName]]} {
        lappend tree_names [$inst getName]
    }
}
puts "Clock tree: [llength $tree_names] tree cells"

# Put the tree's buffers on their side of the fence
join_region_cells $known_names
connect_supplies
move_out_of_fence
detailed_placement
estimate_parasitics -placement

# Read the clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Find the registers that launch into a macro
proc launching_registers {macro} {
    set found {}
    set seen [dict create]
    set pending {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                lappend found $inst
            } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Read the earliest launching register's clock at a corner
proc earliest_launch {registers corner} {
    set earliest ""
    foreach inst $registers {
        set arrival [clock_arrival "[$inst getName]/CLK" $corner]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
            set earliest $arrival
        }
    }
    return $earliest
}

# List the tree's nets below a root net, through buffers only
proc tree_nets {root} {
    set found [list $root]
    set index 0
    while {$index < [llength $found]} {
        set net [lindex $found $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

# Read the arrival at the driver of a tree net
proc net_arrival {net corner} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} {
                error "cts: no clk arrival at $pin"
            }
            return $arrival
        }
    }
    error "cts: net [$net getName] has no driver"
}

# Find the output pin that drives a net
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the registers that launch into each macro
set lead_target $macro_lead_target
set macro_launch [dict create]
foreach inst $macros {
    set registers [launching_registers $inst]
    if {[llength $registers] == 0} {
        error "cts: no register launches into [$inst getName]"
    }
    dict set macro_launch [$inst getName] $registers
}

# Read a macro's clock lead at a corner
proc macro_lead {inst registers corner} {
    return [expr {[earliest_launch $registers $corner] - [clock_arrival "[$inst getName]/clk" $corner]}]
}

# List the loads of a gate's output other than the macro buffers
proc register_loads {net} {
    global macro_buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $macro_buffers [[$iterm getInst] getName]]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

# Name new cells and nets without hierarchy or bus characters
# A net named after a bank, brackets included, came out of the DEF as
# bank_port\_0\_, which extracted parasitics could not be read back with.
proc plain_name {name} {
    return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

# Clock a root gate one tree level earlier
# Delay buffers after its output, ahead of every load but the macro buffers,
# give its own registers back the time they lost, so that only the macros
# move. The first load's arrival before the first move is the reference.
set gate_buffer BUFx4_ASAP7_75t_L
set gate_reference [dict create]
set macro_buffers [dict create]
proc raise_gate {gate} {
    global gate_buffer gate_reference
    set output_net [[$gate findITerm GCLK] getNet]
    set first_load [lindex [register_loads $output_net] 0]
    if {![dict exists $gate_reference [$gate getName]]} {
        dict set gate_reference [$gate getName] \
            [list $first_load [clock_arrival $first_load fast] [clock_arrival $first_load slow] 0]
    }
    lassign [dict get $gate_reference [$gate getName]] first_load before before_slow buffer_count

    # Move the clock pin up one level
    set gate_clock [$gate findITerm CLK]
    set driver [driver_pin [$gate_clock getNet]]
    if {$driver eq "NULL"} {
        error "cts: [$gate getName] reaches the clock root"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
        error "cts: [$gate getName] reaches the clock port"
    }
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement

    # Delay its own registers back
    # The cells of the tree and the delay buffers scale apart between the
    # corners, so the chain stops once either corner is back within 6 ps.
    while {$before - [clock_arrival $first_load fast] > 6.0 && $before_slow - [clock_arrival $first_load slow] > 6.0} {
        incr buffer_count
        insert_buffer -load_pins [register_loads $output_net] -buffer_cell $gate_buffer \
            -buffer_name "[plain_name [$gate getName]]_delay" -net_name "[plain_name [$output_net getName]]_delay"
        estimate_parasitics -placement
    }
    dict set gate_reference [$gate getName] [list $first_load $before $before_slow $buffer_count]
    puts [format "Clock tree: %s raised to %s, %d delay buffers, own registers %+.1f ps fast, %+.1f ps slow" \
        [$gate getName] [$net getName] $buffer_count [expr {[clock_arrival $first_load fast] - $before}] \
        [expr {[clock_arrival $first_load slow] - $before_slow}]]
}

# Move a macro's own buffer up the tree until its lead meets the target
proc raise_macro_clock {inst registers buffer_input} {
    global lead_target
    set lead [macro_lead $inst $registers fast]
    while {$lead < $lead_target} {
        set driver [driver_pin [$buffer_input getNet]]
        if {$driver eq "NULL"} {
            error "cts: [$inst getName] reaches the clock port with a lead of [format %.1f $lead] ps"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            raise_gate [$driver getInst]
        } elseif {[string match BUF* $master]} {
            set parent [[[$driver getInst] findITerm A] getNet]
            $buffer_input disconnect
            $buffer_input connect $parent
            estimate_parasitics -placement
        } else {
            error "cts: [$inst getName] reaches $master with a lead of [format %.1f $lead] ps"
        }
        set lead [macro_lead $inst $registers fast]
    }
    return $lead
}

# Trim a macro's lead with delay buffers ahead of its own buffer
# A trim that takes the lead under the target is taken out again.
proc trim_macro_clock {inst registers buffer lead} {
    global lead_target trim_step gate_buffer macro_buffers
    set buffer_input [$buffer findITerm A]
    set trim_count 0
    while {$lead > $lead_target + $trim_step} {
        insert_buffer -buffer_cell $gate_buffer -load_pins [list "[$buffer getName]/A"] \
            -buffer_name "[plain_name [$inst getName]]_trim" -net_name "[plain_name [$inst getName]]_trim"
        set trim [[driver_pin [$buffer_input getNet]] getInst]
        estimate_parasitics -placement
        set trimmed [macro_lead $inst $registers fast]
        if {$trimmed < $lead_target} {
            set trim_net [$buffer_input getNet]
            set parent [[$trim findITerm A] getNet]
            $buffer_input disconnect
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $trim_net
            $buffer_input connect $parent
            estimate_parasitics -placement
            set lead [macro_lead $inst $registers fast]
            break
        }
        dict set macro_buffers [$trim getName] 1
        incr trim_count
        set lead $trimmed
    }
    return [list $lead $trim_count]
}

# Hang each macro on the register tree ahead of its launching registers
# Each macro gets a buffer of its own, because its 25 fF pin and the wire to
# it would slow a tree net and the registers on it. The buffer starts on the
# tree net nearest the macro that leads the earliest launching register by
# the target before wiring, and moves up the tree until the measured lead at
# the fast corner meets the target. A macro behind a root gate that is still
# short at the gate's output raises the gate instead.
set macro_buffer BUFx12_ASAP7_75t_L
set trim_step $macro_lead_trim_step
foreach inst $macros {
    set registers [dict get $macro_launch [$inst getName]]
    set launch [earliest_launch $registers fast]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set root_net [$block findNet [dict get $macro_nets [$inst getName]]]
    set driver [driver_pin $root_net]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set root_net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_pin $root_net]
    }
    set best ""
    set best_distance ""
    foreach net [tree_nets $root_net] {
        set driver [driver_pin $net]
        if {$driver eq "NULL" || [dict exists $macro_buffers [[$driver getInst] getName]]} {
            continue
        }
        if {$best ne "" && $launch - [net_arrival $net fast] < $lead_target} {
            continue
        }
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - [$pin_box xMin]) + abs([$driver_box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # Put the buffer halfway between the tap and the pin
    set driver_box [[[driver_pin $best] getInst] getBBox]
    set buffer_x [expr {([$driver_box xMin] + [$pin_box xMin]) / 2.0 / $dbu}]
    set buffer_y [expr {([$driver_box yMin] + [$pin_box yMin]) / 2.0 / $dbu}]
    $pin connect $best
    insert_buffer -buffer_cell $macro_buffer -load_pins [list "[$inst getName]/clk"] \
        -location [list $buffer_x $buffer_y] -buffer_name "[plain_name [$inst getName]]_clock" -net_name "[plain_name [$inst getName]]_clock"
    set buffer [[driver_pin [$pin getNet]] getInst]
    dict set macro_buffers [$buffer getName] 1
    set buffer_input [$buffer findITerm A]
    estimate_parasitics -placement

    # Move up the tree until the lead is met
    set lead [raise_macro_clock $inst $registers $buffer_input]

    # Trim a lead that overshoots with delay buffers ahead of its own buffer
    lassign [trim_macro_clock $inst $registers $buffer $lead] lead trim_count
    puts [format "Clock tree: %s on %s through its own buffer and %d trim buffers, %d launching registers, lead %.1f ps" \
        [$inst getName] [[$buffer_input getNet] getName] $trim_count [llength $registers] $lead]
}

# Stitch the chains again by clock arrival
# Chains stitched by location before the tree cross between leaves clocked
# up to 40 ps apart, and those hops made most of the hold repair.
source $flow_dir/scan_order.tcl
scan_order_chains $scan_order_band fast
estimate_parasitics -placement

# Raise again each macro that a later gate's move left short
# A gate raised for a later macro delays its own registers back by whole
# buffers, which can take the lead of a macro that those registers launch
# into under the target.
foreach inst $macros {
    set registers [dict get $macro_launch [$inst getName]]
    set lead [macro_lead $inst $registers fast]
    if {$lead >= $lead_target} {
        continue
    }
    set clock_buffer [[driver_pin [[$inst findITerm clk] getNet]] getInst]
    set lead [raise_macro_clock $inst $registers [$clock_buffer findITerm A]]
    lassign [trim_macro_clock $inst $registers $clock_buffer $lead] lead trim_count
    puts [format "Clock tree: %s raised again, %d trim buffers, lead %.1f ps" [$inst getName] $trim_count $lead]
}

# Keep the repairs off the tree
# Setup repair otherwise resizes tree buffers to skew the clock, which took
# one lead under the target. The cells are freed again before the supplies
# are connected, which skips cells that may not be touched.
set frozen {}
foreach inst [$block getInsts] {
    if {![dict exists $known_names [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
    }
}
puts "Clock tree: [llength $frozen] tree cells and clock gates kept as built"
estimate_parasitics -placement

# Measure the SRAM clock lead at both corners
proc report_macro_leads {macros macro_launch} {
    set shortest ""
    foreach inst $macros {
        set registers [dict get $macro_launch [$inst getName]]
        set pin "[$inst getName]/clk"
        set fast [expr {[earliest_launch $registers fast] - [clock_arrival $pin fast]}]
        set slow [expr {[earliest_launch $registers slow] - [clock_arrival $pin slow]}]
        puts [format "SRAM clock lead: %-45s fast %6.1f ps, slow %6.1f ps" [$inst getName] $fast $slow]
        if {$shortest eq "" || $fast < $shortest} {
            set shortest $fast
        }
    }
    return $shortest
}
set shortest_lead [report_macro_leads $macros $macro_launch]
puts [format "Clock tree: shortest SRAM clock lead %.1f ps at the fast corner" $shortest_lead]

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Clock tree: worst setup slack %.1f ps, worst hold slack %.1f ps before repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary
report_checks -path_delay min -scenes slow -group_path_count 5 -format summary

# Give each data input with few loads and setup slack to spare a delay cell
# as its port buffer
# Inputs count hold from the mean clock arrival with no minimum delay
# outside, and the 5% derates put the intake register's clock about 23 ps
# after the reference register's at the fast corner, whatever its arrival.
# One delay cell at the port covers that for every bit, where hold repair
# padded each intake register on its own.
set delay_master [[ord::get_db] findMaster $port_delay_cell]
set delayed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $synchronized_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > $port_delay_fanout + 1} {
            continue
        }
        if {[get_property [get_pins "[$inst getName]/A"] slack_max] < $port_delay_setup_slack} {
            continue
        }
        $inst swapMaster $delay_master
        $inst setDoNotTouch 1
        incr delayed
    }
}
puts "Clock tree: $delayed input buffers made delay cells"
estimate_parasitics -placement

# Repair slew and load, then setup on RVT and LVT
set clamps {}
foreach inst [$block getInsts] {
    if {[regexp $clamp_pattern [$inst getName]]} {
        lappend clamps [$inst getName]
    }
}
set_dont_touch $clamps
repair_design
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
puts [format "Clock tree: worst slack %.1f ps on RVT and LVT" [sta::worst_slack -max]]

# Let SLVT take only what RVT and LVT left failing
# This pass aims at zero slack, because every cell that it speeds up
# shortens hold paths too and comes back as hold buffers.
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin 0
    set_dont_use $slvt_cells
    puts [format "Clock tree: worst slack %.1f ps with SLVT" [sta::worst_slack -max]]
}

# Repair hold without SLVT, with the delay cells as well
# Only the ends that miss the margin are padded. Left to itself the repair
# also keeps slack in hand at ends that meet it, which tripled the cells.
set hold_margin 5
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
puts "Clock tree: hold repair added [expr {[llength [$block getInsts]] - $before_hold}] cells"

# Legalize, then repair what legalizing moved
foreach inst $frozen {
    $inst setDoNotTouch 0
}
join_region_cells $known_names
connect_supplies
move_out_of_fence
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    foreach inst $frozen {
        $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0 {*}$hold_repair_options
    foreach inst $frozen {
        $inst setDoNotTouch 0
    }
    join_region_cells $known_names
    connect_supplies
    move_out_of_fence
    detailed_placement
}
check_placement
estimate_parasitics -placement
puts [format "Clock tree: worst setup slack %.1f ps, worst hold slack %.1f ps after legalizing" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Count the SLVT share of the standard cells
set slvt_limit 28.0
set cell_count 0
set slvt_count 0
set tree_slvt 0
foreach name $tree_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr tree_slvt
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set slvt_share [expr {100.0 * $slvt_count / max($cell_count, 1)}]
puts [format "Clock tree: %d cells, %d SLVT (%.1f%%, limit %.0f%%), %d SLVT in the tree" \
    $cell_count $slvt_count $slvt_share $slvt_limit $tree_slvt]
if {$tree_slvt > 0} {
    error "cts: $tree_slvt SLVT cells in the clock tree"
}
if {$slvt_share > $slvt_limit} {
    error "cts: SLVT share [format %.1f $slvt_share]% is over $slvt_limit%"
}

# Write the timing report, setup at the slow corner and hold at the fast one
set timing_file $results_dir/cts_timing.rpt
proc report_heading {file title} {
    set handle [open $file a]
    puts $handle "\n$title\n"
    close $handle
}
file delete -force $timing_file
report_heading $timing_file "Setup, slow corner"
report_checks -path_delay max -scenes slow -format slack_only >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count $path_count -format summary >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} >> $timing_file
report_heading $timing_file "Hold, fast corner"
report_checks -path_delay min -scenes fast -format slack_only >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count $path_count -format summary >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $timing_file
report_heading $timing_file "Clock skew and insertion delay"
report_clock_skew -setup -scenes slow >> $timing_file
report_clock_skew -hold -scenes fast >> $timing_file
report_clock_latency -scenes slow >> $timing_file
report_clock_latency -scenes fast >> $timing_file
report_heading $timing_file "Electrical limits and area"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
report_design_area >> $timing_file

# Measure insertion delay and skew at the registers
# The timer's skew report also counts the clock pins of the gates, which the
# macro leads moved up the tree, so the registers are measured alone.
set skew_lines {}
foreach corner {slow fast} {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set arrival [clock_arrival "[$inst getName]/CLK" $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend skew_lines [format "Clock tree: %s corner, %d registers on clk, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $corner [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set handle [open $timing_file a]
puts $handle [join $skew_lines \n]
close $handle

# Show the figures
puts [join $skew_lines \n]
set shortest_lead [report_macro_leads $macros $macro_launch]
puts "Setup, slow corner"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay max -scenes slow -group_path_count $path_count -format summary
puts "Hold, fast corner"
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay min -scenes fast -group_path_count $path_count -format summary
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_wns
report_tns
report_wns -min
report_tns -min
puts [format "Clock tree: shortest SRAM clock lead %.1f ps at the fast corner" $shortest_lead]
set lead_limit $macro_lead_limit
if {$shortest_lead < $lead_limit} {
    error "cts: an SRAM clock leads by [format %.1f $shortest_lead] ps at the fast corner, under $lead_limit ps"
}

# Save the tree
write_db $results_dir/cts.odb
write_def $results_dir/cts.def
puts "Clock tree stage took [expr {[clock seconds] - $stage_start}] s"
