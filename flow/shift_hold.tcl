# Scan shift hold repair

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/supply.tcl
source $flow_dir/fence.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the repaired global routes in scan shift
# In shift the clock mux gives the APB registers clk, and every input counts
# from the mean clock arrival with no minimum delay outside. The APB and
# reset synchronizer registers sit behind the mux, late on the tree, so they
# need hold delay that the functional constraints never ask for.
source $flow_dir/corners.tcl
set shift_sdc_file [expr {[info exists ::env(PNR_SHIFT_SDC)] ? $::env(PNR_SHIFT_SDC) : "constraints/nbu_shift.sdc"}]
read_db $results_dir/groute_func.odb
set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]

# The router's own options, for every timing of the stage
set hold_repair_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

set known_names [dict create]
foreach inst [$block getInsts] {
    dict set known_names [$inst getName] 1
}

# Route again, and time the shift mode
global_route -congestion_iterations 100 -congestion_report_file $results_dir/congestion_shift.rpt
estimate_parasitics -global_routing
puts [format "Shift hold: worst setup slack %.1f ps, worst hold slack %.1f ps before repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -scenes slow -group_path_count 5 -format summary
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary

# Keep the tree and the clamps as they are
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

# Repair hold only where it is missed
# The margin covers what shift hold lost from the global routes to the
# sign-off timing on route 08 (2.8 ps); the routed repair stage, which times
# every mode on the extracted wires, pads what remains under its own margin.
global_route -start_incremental
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $shift_hold_margin {*}$hold_repair_options
set_dont_use $delay_cells
puts "Shift hold: hold repair added [expr {[llength [$block getInsts]] - $before_hold}] cells"

# Legalize, and route the changes
foreach inst $frozen {
    $inst setDoNotTouch 0
}
join_region_cells $known_names
connect_supplies
move_out_of_fence
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "Shift hold: worst setup slack %.1f ps, worst hold slack %.1f ps after repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -scenes slow -group_path_count 5 -format summary
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary

# Save the global routes
write_db $results_dir/groute.odb
puts "Shift hold stage took [expr {[clock seconds] - $stage_start}] s"
