# Endpoint slacks of a routed layout

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
cd $repo_dir
source flow/settings.tcl
set layout_db $::env(SLACKS_DB)
set parasitics $::env(SLACKS_SPEF)
set out_file $::env(SLACKS_OUT)
set_thread_count $thread_count
puts "endpoint-slacks: $layout_db with $parasitics"

# Stop on inputs that are missing
foreach file [list $layout_db $parasitics] {
    if {![file exists $file]} {
        puts "endpoint-slacks: $file is missing"
        exit 1
    }
}

# Time every mode at both corners on the extracted wires
source flow/corners.tcl
read_db $layout_db
set ::clock_tree_built 1
read_extracted $parasitics
read_all_modes $other_modes $parasitics
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
}
read_extracted $parasitics

# Write each endpoint's worst slack, setup at the slow corner and hold at the fast one
set handle [open $out_file w]
puts $handle "mode\tcheck\tendpoint\tslack_ps"
set count 0
foreach {mode slow fast} {func slow fast func_swoff func_swoff_slow func_swoff_fast shift shift_slow shift_fast} {
    foreach {check delay scene} [list setup max $slow hold min $fast] {
        set ends [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            puts $handle [format "%s\t%s\t%s\t%.2f" $mode $check $name [get_property $end slack]]
            incr count
        }
        puts "endpoint-slacks: $mode $check, [llength $ends] endpoints"
    }
}

# Add the worst clamp path to the engine 4 to 7 pins in func
set ends [find_timing_paths -from [get_cells {clamp_closed_q*}] -to [get_ports {eng4_* eng5_* eng6_* eng7_*}] \
    -path_delay max -scene slow -group_path_count 1]
if {[llength $ends] == 0} {
    puts "endpoint-slacks: no clamp path to the engine 4 to 7 pins"
    exit 1
}
puts $handle [format "func\tclamp_setup\tclamp paths\t%.2f" [get_property [lindex $ends 0] slack]]
close $handle
puts "endpoint-slacks: $count endpoint slacks written to $out_file"
