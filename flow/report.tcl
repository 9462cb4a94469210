# Placement reports

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the placement
read_db $results_dir/place.odb
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_sdc $sdc_file
source $rc_script

# Stop on an unconstrained endpoint or a clock without a definition
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "report: check_setup found unconstrained endpoints or clock problems in $sdc_file"
}
puts "Constraints: check_setup is clean"

# Time the functional mode at the slow corner from placement parasitics
estimate_parasitics -placement
set timing_file $results_dir/place_timing.rpt
report_wns > $timing_file
report_tns >> $timing_file
report_checks -path_delay max -group_path_count $path_count -format summary >> $timing_file
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
report_design_area >> $timing_file
report_wns
report_tns
report_checks -path_delay max -group_path_count $path_count -format summary

# Estimate congestion with a global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_file $results_dir/place_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

# Sum the overflow of the congested gcells
set overflow 0
set congested 0
if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
            incr overflow $excess
            incr congested
        }
    }
    close $handle
}
puts "Global route: overflow of $overflow tracks in $congested congested gcells"
puts "Reports took [expr {[clock seconds] - $stage_start}] s, written to $timing_file"
