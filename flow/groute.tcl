# Global routing stage

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/supply.tcl
source $flow_dir/electrical.tcl
source $flow_dir/fence.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the clock tree at the slow and the fast corner
source $flow_dir/corners.tcl
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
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
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

set known_names [dict create]
foreach inst [$block getInsts] {
    dict set known_names [$inst getName] 1
}

# Route globally
set route_start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $results_dir/congestion.rpt -verbose
puts "Global route took [expr {[clock seconds] - $route_start}] s"
estimate_parasitics -global_routing
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps before repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary

# Keep the tree as built, so that the SRAM clock leads stand
set frozen [clock_network_cells]
foreach inst $frozen {
    $inst setDoNotTouch 1
}
puts "Global route: [llength $frozen] clock network cells kept as built"

# Keep the clamps as they are
set clamps {}
foreach inst [$block getInsts] {
    if {[regexp $clamp_pattern [$inst getName]]} {
        lappend clamps [$inst getName]
    }
}
set_dont_touch $clamps

# Repair on the global routes
global_route -start_incremental
with_scan_controls_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} {estimate_parasitics -global_routing}
repair_timing -setup -setup_margin 5
puts [format "Global route: worst slack %.1f ps on RVT and LVT" [sta::worst_slack -max]]
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin 0
    set_dont_use $slvt_cells
    puts [format "Global route: worst slack %.1f ps with SLVT" [sta::worst_slack -max]]
}

# Repair hold with the delay cells as well, only at the ends that miss
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 3 {*}$hold_repair_options
set_dont_use $delay_cells
puts "Global route: hold repair added [expr {[llength [$block getInsts]] - $before_hold}] cells"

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
foreach inst $frozen {
    $inst setDoNotTouch 1
}

# Repair antennas on the global routes
set antenna_count [check_antennas]
puts "Global route: $antenna_count antenna violations"
if {$antenna_count > 0} {
    repair_antennas -ratio_margin 10
    join_region_cells $known_names
    connect_supplies
    detailed_placement
    check_placement
}
foreach inst $frozen {
    $inst setDoNotTouch 0
}

estimate_parasitics -global_routing
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps after repair" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Count cells and the SLVT share
set cell_count 0
set slvt_count 0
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
puts [format "Global route: %d cells, %d SLVT (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# Write the timing report
set timing_file $results_dir/groute_timing.rpt
file delete -force $timing_file
foreach {title delay corner} {"Setup, slow corner" max slow "Hold, fast corner" min fast} {
    set handle [open $timing_file a]
    puts $handle "\n$title\n"
    close $handle
    report_checks -path_delay $delay -scenes $corner -format slack_only >> $timing_file
    report_checks -path_delay $delay -scenes $corner -group_path_count $path_count -format summary >> $timing_file
    report_checks -path_delay $delay -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
report_design_area >> $timing_file
report_wns
report_tns
report_wns -min
report_tns -min
report_design_area

# Save the global routes, which the scan shift repair takes on
write_db $results_dir/groute_func.odb
puts "Global route stage took [expr {[clock seconds] - $stage_start}] s"
