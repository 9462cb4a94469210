# Clamp control patch on the release 1.0 layout

# Run from the root of the patched copy, whose layout scripts are release 1.0's
set flow_dir flow
source $flow_dir/settings.tcl
source $flow_dir/supply.tcl
source $flow_dir/electrical.tcl
set stage_start [clock seconds]
set_thread_count $thread_count
set base_dir $::env(PNR_BASE_RESULTS)
source $results_dir/patch_cells.tcl

# Read the release 1.0 database and time func on placement estimates
source $flow_dir/corners.tcl
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set original_cells [dict create]
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] 1
}

# Report the clamp paths to the engine 4 to 7 pins
proc clamp_path_slack {when} {
    set ends [find_timing_paths -from [get_cells {clamp_closed_q*}] \
        -to [get_ports {eng4_* eng5_* eng6_* eng7_*}] -path_delay max -scene slow -group_path_count 1]
    if {[llength $ends] == 0} {
        error "patch: no clamp path to the engine 4 to 7 pins"
    }
    set slack [get_property [lindex $ends 0] slack]
    puts [format "Patch: clamp paths to the engine 4 to 7 pins, worst setup slack %.1f ps at the slow corner %s" $slack $when]
    report_checks -from [get_cells {clamp_closed_q*}] -to [get_ports {eng4_* eng5_* eng6_* eng7_*}] \
        -path_delay max -scene slow -fields {slew cap fanout}
    return $slack
}
estimate_parasitics -placement
set slack_before [clamp_path_slack "on the 1.0 placement"]

# Find the net that carries each signal of the patch
# An input port is read behind its port buffer, as the old gates read it.
proc signal_net {kind name {pin ""}} {
    global block
    switch $kind {
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                set net [[$buffer findITerm Y] getNet]
            }
            return $net
        }
        register {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "patch: no register $name in the layout"
            }
            return [[$inst findITerm $pin] getNet]
        }
        enable {
            set net [$block findNet "clamp_n\[$name\]"]
            if {$net eq "NULL"} {
                error "patch: no net clamp_n\[$name\] in the layout"
            }
            return $net
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                $net setSigType SIGNAL
            }
            return $net
        }
    }
}

# Record a net whose pins change
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

# Find the old gate that drives each clamp enable
set old_gates [dict create]
foreach entry $patch_cells {
    foreach connection [lindex $entry 2] {
        lassign $connection pin kind name
        if {$kind ne "enable"} {
            continue
        }
        set net [signal_net enable $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {[regexp {^(SDF|DFF)} [[$gate getMaster] getName]]} {
            error "patch: clamp_n\[$name\] comes from a register"
        }
        dict set old_gates $name $gate
        puts "Patch: clamp_n\[$name\] was driven by [[$gate getMaster] getName] [$gate getName]"
    }
}
if {[dict size $old_gates] != 10} {
    error "patch: [dict size $old_gates] clamp enables found, expected 10"
}

# Keep each old gate's place for its successor
set old_places [dict create]
dict for {index gate} $old_gates {
    dict set old_places $index [$gate getLocation]
}

# Follow the changes for the incremental global route
global_route -start_incremental

# Add the new cells, unplaced for now
set new_cells {}
set new_place [dict create]
foreach entry $patch_cells {
    lassign $entry name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    foreach connection $connections {
        lassign $connection pin kind signal polarity
        set net [signal_net $kind $signal $polarity]
        [$inst findITerm $pin] connect $net
        if {$kind eq "enable"} {
            dict set new_place $name [dict get $old_places $signal]
        }
        touch $net
    }
}

# Take out the old gates, then every gate left without a load
set removed {}
set pending {}
dict for {index gate} $old_gates {
    foreach iterm [$gate getITerms] {
        touch [$iterm getNet]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    lappend removed "[[$gate getMaster] getName] [$gate getName]"
    odb::dbInst_destroy $gate
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0 || $driver eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        touch [$iterm getNet]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    lappend removed "[[$driver getMaster] getName] [$driver getName]"
    odb::dbInst_destroy $driver
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "Patch: [llength $new_cells] cells added, [llength $removed] removed"
foreach cell $removed {
    puts "Patch: removed $cell"
}

# Place each gate where its old gate stood, and the shared cells amid their loads
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $new_place $name]} {
        lassign [dict get $new_place $name] x y
    } else {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set other [$load getInst]
                if {$other ne $inst && [dict exists $new_place [$other getName]]} {
                    lassign [dict get $new_place [$other getName]] load_x load_y
                    lappend xs $load_x
                    lappend ys $load_y
                }
            }
        }
        if {[llength $xs] == 0} {
            foreach place [dict values $new_place] {
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalize the given cells with every other cell held in place
# The fill beside each cell, in its own row, is taken out first, and each
# fill cell that no patch cell covers afterwards is put back under its own
# name, so that the release 1.0 cells keep their names and places.
set fill_removed [dict create]
proc legalize_patch_cells {cells} {
    global block dbu fill_removed
    set window [expr {round(2.0 * $dbu)}]
    set fill_taken {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set x_low [expr {$x - $window}]
        set x_high [expr {$x + [[$inst getMaster] getWidth] + $window}]
        foreach other [$block getInsts] {
            if {[[$other getMaster] getType] ne "CORE_SPACER"} {
                continue
            }
            lassign [$other getLocation] other_x other_y
            if {$other_y == $y && $other_x + [[$other getMaster] getWidth] > $x_low && $other_x < $x_high} {
                lappend fill_taken [list [$other getName] [[$other getMaster] getName] $other_x $other_y [$other getOrient]]
                dict unset fill_removed [$other getName]
                odb::dbInst_destroy $other
            }
        }
    }

    # Hold every other cell
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Put back the fill that no patch cell covers
    set covered {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend covered [list $x $y [expr {$x + [[$inst getMaster] getWidth]}]]
    }
    foreach fill $fill_taken {
        lassign $fill name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set x_high [expr {$x + [$master getWidth]}]
        set free 1
        foreach box $covered {
            lassign $box box_x box_y box_x_high
            if {$box_y == $y && $box_x < $x_high && $box_x_high > $x} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        } else {
            dict set fill_removed $name 1
        }
    }
}

# Find the cells that release 1.0 did not hold
proc patch_cells_now {} {
    global block original_cells
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $original_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            lappend cells $inst
        }
    }
    return $cells
}

# Keep the new cells out of the fence, on the always-on supply
proc report_patch_cells {} {
    global block dbu region_name
    set fence [lindex [[$block findRegion $region_name] getBoundaries] 0]
    foreach inst [patch_cells_now] {
        lassign [$inst getLocation] x y
        if {$x + [[$inst getMaster] getWidth] > [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
            error "patch: [$inst getName] was placed in the fence"
        }
        puts [format "Patch: %s %s at (%.3f, %.3f)" [[$inst getMaster] getName] [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Place the patch and time the clamp paths at its first placement
legalize_patch_cells $new_cells
report_patch_cells
estimate_parasitics -placement
set slack_placed [clamp_path_slack "at the patch's first placement"]
report_checks -path_delay max -scene slow -group_path_count 3 -format summary

# Size and buffer the patch alone, with every release 1.0 cell held
# With placement frozen, sizing is what can recover the clamp paths. The
# repair may also buffer the nets that the patch connects, since the shared
# cells reach both groups of clamp gates, 65 um apart, and the rst_n port
# buffer, a weak delay cell, now drives a second branch. Every other net is
# held.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set new_names [lmap inst $new_cells {$inst getName}]
set held_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driven_by_patch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $new_names [[$iterm getInst] getName]] >= 0} {
            set driven_by_patch 1
        }
    }
    if {!$driven_by_patch && ![dict exists $touched [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
foreach inst [patch_cells_now] {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Place what the repair changed, then fill the gaps
legalize_patch_cells [patch_cells_now]
filler_placement -prefix ECO_FILLER_ {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement
report_patch_cells
puts "Patch: [llength [patch_cells_now]] cells added in all, [dict size $fill_removed] fill cells under them"
puts "Patch: fill under the new cells: [lsort -dictionary [dict keys $fill_removed]]"
estimate_parasitics -placement
set slack_sized [clamp_path_slack "after sizing"]
report_checks -path_delay max -scene slow -group_path_count 3 -format summary

# Route the nets whose pins changed
# Their old wires are taken away, so that the router connects the new pins
# from scratch and leaves every other net as it was.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "Patch: $rerouted nets to route again: [lsort -dictionary [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $results_dir/patch_drc.rpt -droute_end_iter 64 -verbose 1
set marker_count 0
if {[file exists $results_dir/patch_drc.rpt]} {
    set handle [open $results_dir/patch_drc.rpt]
    set marker_count [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "Patch: $marker_count router markers"

# Save the patched design before extraction, which drops the router's patches
write_db $results_dir/patch.odb
puts "Patch stage took [expr {[clock seconds] - $stage_start}] s"
