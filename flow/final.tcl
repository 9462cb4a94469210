# Final stage

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/electrical.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the routed design
source $flow_dir/corners.tcl
set routed_db [expr {[info exists ::env(PNR_ROUTED)] ? $::env(PNR_ROUTED) : "$results_dir/eco.odb"}]
read_db $routed_db
set ::clock_tree_built 1
set block [ord::get_db_block]

# Write the views for sign-off before extraction, which drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [$master getName] ni $physical_masters} {
        lappend physical_masters [$master getName]
    }
}
write_verilog -remove_cells $physical_masters $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_pg.v

# Extract, and time every mode at both corners
# The kit has one set of extraction rules, which serves both corners. Each
# mode's constraints are read on the extracted wires, and the wires again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_extracted $results_dir/final.spef
read_all_modes $other_modes $results_dir/final.spef
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
}
read_extracted $results_dir/final.spef
write_sdc -mode func -no_timestamp $results_dir/final.sdc
puts [format "Final: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach {mode setup hold} [mode_slacks] {
    puts [format "Final: %s, worst setup slack %.1f ps at the slow corner, worst hold slack %.1f ps at the fast one" \
        $mode $setup $hold]
}

# Write the timing report, setup at the slow corner and hold at the fast one
set timing_file $results_dir/final_timing.rpt
file delete -force $timing_file
foreach {title delay corner} {"Setup, func, slow corner" max slow "Hold, func, fast corner" min fast
        "Setup, func_swoff, slow corner" max func_swoff_slow "Hold, func_swoff, fast corner" min func_swoff_fast
        "Setup, shift, slow corner" max shift_slow "Hold, shift, fast corner" min shift_fast} {
    set handle [open $timing_file a]
    puts $handle "\n$title\n"
    close $handle
    report_checks -path_delay $delay -scenes $corner -format slack_only >> $timing_file
    report_checks -path_delay $delay -scenes $corner -group_path_count $path_count -format summary >> $timing_file
    report_checks -path_delay $delay -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $timing_file
}

# Slew and load with the scan controls free, as sign-off reads every net
with_scan_controls_free {
    report_check_types -max_slew -max_capacitance >> $timing_file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
} {read_extracted $results_dir/final.spef}
report_design_area >> $timing_file
report_wns
report_tns
report_wns -min
report_tns -min
report_design_area
puts "Final stage took [expr {[clock seconds] - $stage_start}] s"
