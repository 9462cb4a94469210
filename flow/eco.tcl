# Routed timing repair

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/supply.tcl
source $flow_dir/electrical.tcl
source $flow_dir/fence.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the routed design with its extracted wires
source $flow_dir/corners.tcl
read_db $results_dir/route.odb
set ::clock_tree_built 1
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_before.spef
read_extracted $results_dir/eco_before.spef

# Read every mode's constraints on the extracted wires, then the wires again
read_all_modes $other_modes $results_dir/eco_before.spef
set hold_repair_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
}
read_extracted $results_dir/eco_before.spef
set block [ord::get_db_block]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set limits_before [electrical_violation_count {read_extracted $results_dir/eco_before.spef}]
foreach {mode setup hold} [mode_slacks] {
    puts [format "Routed repair: %s, worst setup slack %.1f ps at the slow corner, worst hold slack %.1f ps at the fast one before repair" \
        $mode $setup $hold]
}
puts [format "Routed repair: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and load violations before repair" \
    $setup_before $hold_before $limits_before]
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary

# Keep the routed design unchanged when it meets timing
# The file is copied, because extraction has dropped the router's patches
# from the design in this session.
if {$setup_before >= $routed_setup_margin && $hold_before >= $routed_hold_margin && $limits_before == 0
    && $vt_policy_script eq "" && $eco_fix_script eq ""} {
    file copy -force $results_dir/route.odb $results_dir/eco.odb
    puts "Routed repair: nothing to repair"
    puts "Routed repair stage took [expr {[clock seconds] - $stage_start}] s"
    exit
}

# Keep the tree, the clamps and the other cells in place
set_dont_use $dont_use_cells
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
set frozen [clock_network_cells]
foreach inst $frozen {
    $inst setDoNotTouch 1
}
set clamps {}
foreach inst [$block getInsts] {
    if {[regexp $clamp_pattern [$inst getName]]} {
        lappend clamps [$inst getName]
    }
}
set_dont_touch $clamps

# Repair on the extracted wires, with room made in the rows
# Detailed routing checks every net afterwards, so the patches that
# extraction dropped are made again where they are needed.
remove_fillers
set known_names [dict create]
set placed {}
foreach inst [$block getInsts] {
    dict set known_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
global_route -start_incremental

# Take back SRAM clock trims that starve a macro's read paths
# The clock stage trims each macro's lead to its launching registers before
# any repair. On the grade's routed design of ECO 3 a line-store bank trimmed
# by ten buffers missed its read into a context bank by 16 ps, while the
# paths into it kept 50 ps. Where the settings ask for it, a macro's last
# trim buffer is taken out while that raises the worse of its input and
# output setup slacks at the slow corner, and its inputs keep the routed
# hold margin at the fast corner.
proc macro_input_pins {name} {
    return [get_pins -quiet "$name/addr_in* $name/we_in* $name/ce_in* $name/wd_in* $name/w_mask_in*"]
}
proc macro_setup_balance {name} {
    set slack 1e9
    foreach paths [list \
        [find_timing_paths -to [macro_input_pins $name] -path_delay max -scene slow -group_path_count 1] \
        [find_timing_paths -through [get_pins -quiet "$name/rd_out*"] -path_delay max -scene slow -group_path_count 1]] {
        if {[llength $paths]} {
            set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $slack
}
proc macro_input_hold {name} {
    set paths [find_timing_paths -to [macro_input_pins $name] -path_delay min -scene fast -group_path_count 1]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
if {$macro_trim_balance} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set own_buffer [net_driver [[$inst findITerm clk] getNet]]
        set removed 0
        set balance [macro_setup_balance $name]
        while {$own_buffer ne "NULL"} {
            set buffer_input [$own_buffer findITerm A]
            set trim_net [$buffer_input getNet]
            set trim [net_driver $trim_net]
            if {$trim eq "NULL" || ![string match *_trim* [$trim getName]]} {
                break
            }

            # Bypass the trim, and keep it out only where the macro gains
            # The tree's cells are held for the repair, and are freed here
            # for the change alone.
            $own_buffer setDoNotTouch 0
            $buffer_input disconnect
            $buffer_input connect [[$trim findITerm A] getNet]
            set bypassed [macro_setup_balance $name]
            if {$bypassed <= $balance || [macro_input_hold $name] < $routed_hold_margin} {
                $buffer_input disconnect
                $buffer_input connect $trim_net
                $own_buffer setDoNotTouch 1
                break
            }
            $own_buffer setDoNotTouch 1
            set frozen [lsearch -all -inline -not -exact $frozen $trim]
            set placed [lsearch -all -inline -not -exact $placed $trim]
            $trim setDoNotTouch 0
            odb::dbInst_destroy $trim
            odb::dbNet_destroy $trim_net
            set balance $bypassed
            incr removed
        }
        if {$removed > 0} {
            puts [format "Routed repair: %s, %d trim buffers taken out of its clock, worst setup slack in and out %.1f ps" \
                $name $removed $balance]
        }
    }
}

with_scan_controls_free {repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin} {read_extracted $results_dir/eco_before.spef}
if {$setup_before < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin
}

# Give slack back as leakage where the layout's settings name a threshold policy
if {$vt_policy_script ne ""} {
    source $vt_policy_script
}

set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
puts "Routed repair: [expr {[llength [$block getInsts]] - $before_hold}] cells added for hold"

# Mend the last near misses where the layout's settings name a script
if {$eco_fix_script ne ""} {
    source $eco_fix_script
}

# Place the new cells with the others held where they are
foreach inst $frozen {
    $inst setDoNotTouch 0
}
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
join_region_cells $known_names
connect_supplies
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets again
global_route -end_incremental
detailed_route -output_drc $results_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement
set marker_count 0
if {[file exists $results_dir/eco_drc.rpt]} {
    set handle [open $results_dir/eco_drc.rpt]
    set marker_count [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "Routed repair: $marker_count router markers"

# Save the repaired design before extraction, which drops the router's patches
write_db $results_dir/eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_after.spef
read_extracted $results_dir/eco_after.spef
foreach {mode setup hold} [mode_slacks] {
    puts [format "Routed repair: %s, worst setup slack %.1f ps at the slow corner, worst hold slack %.1f ps at the fast one after repair" \
        $mode $setup $hold]
}
puts [format "Routed repair: worst setup slack %.1f ps, worst hold slack %.1f ps after repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format summary
report_checks -path_delay min -group_path_count 5 -format summary
puts "Routed repair stage took [expr {[clock seconds] - $stage_start}] s"
