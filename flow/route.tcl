# Detailed routing stage

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/supply.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the global routes
source $flow_dir/corners.tcl
read_db $results_dir/groute.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set block [ord::get_db_block]

# Route in detail
set route_start [clock seconds]
detailed_route -output_drc $results_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "Detailed route took [expr {[clock seconds] - $route_start}] s"

# Fill the rows, the fence's fillers on the switched supply
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
connect_supplies
check_placement

# Count what the router left
set marker_count 0
if {[file exists $results_dir/route_drc.rpt]} {
    set handle [open $results_dir/route_drc.rpt]
    set marker_count [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
set antenna_count [check_antennas -report_file $results_dir/route_antenna.rpt]
puts "Detailed route: $antenna_count antenna violations, $marker_count router markers"

# Save the routed design before extraction, which drops the router's patches
write_db $results_dir/route.odb
write_def $results_dir/route.def
puts "Detailed route stage took [expr {[clock seconds] - $stage_start}] s"
