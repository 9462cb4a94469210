# Timing of the grade's two hard path classes

# Run from the copy of the tree: PATHS_DB names a stage's database, and
# PATHS_SPEF its extracted wires where it has them.
set flow_dir flow
source $flow_dir/settings.tcl
set_thread_count $thread_count
set layout_db $::env(PATHS_DB)
set parasitics [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
if {![file exists $layout_db] || ($parasitics ne "" && ![file exists $parasitics])} {
    puts "path-classes: $layout_db or its parasitics are missing"
    exit 1
}

# Time func at both corners with the built tree
source $flow_dir/corners.tcl
read_db $layout_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
    source $::env(PNR_OPTIONS)
}
source $rc_script
if {$parasitics eq ""} {
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    read_extracted $parasitics
    set wires "extracted"
}
puts "path-classes: $layout_db, $wires wires"

# Report the worst input pin of each macro
# The clock stage's log gives each macro's clock lead at both corners.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
proc macro_inputs {name} {
    return [get_pins -quiet "$name/addr_in* $name/we_in* $name/ce_in* $name/wd_in* $name/w_mask_in*"]
}
proc path_slack {paths} {
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "NaN"}]
}
puts [format "%-46s %9s %9s" macro setup_ps hold_ps]
set worst_macro ""
foreach name [lsort $macros] {
    set inputs [macro_inputs $name]
    set setup_slack [path_slack [find_timing_paths -to $inputs -path_delay max -scene slow -group_path_count 1]]
    set hold_slack [path_slack [find_timing_paths -to $inputs -path_delay min -scene fast -group_path_count 1]]
    puts [format "%-46s %9.1f %9.1f" $name $setup_slack $hold_slack]
    if {$worst_macro eq "" || $setup_slack < [lindex $worst_macro 1]} {
        set worst_macro [list $name $setup_slack]
    }
}
puts [format "path-classes: worst macro input %.1f ps setup at SS, on %s" [lindex $worst_macro 1] [lindex $worst_macro 0]]
report_checks -to [macro_inputs [lindex $worst_macro 0]] -path_delay max -scene slow -format full_clock_expanded -fields {fanout cap slew}

# Report the raw term of the clamp enable to the engine 4 to 7 outputs
set outputs [get_ports {eng4_* eng5_* eng6_* eng7_*} -filter "direction == output"]
set raw [find_timing_paths -from [get_ports {rst_n pwr_sw_iso}] -to $outputs -path_delay max -scene slow -group_path_count 1]
if {[llength $raw] == 0} {
    puts "path-classes: no path from rst_n or pwr_sw_iso to the engine 4 to 7 outputs"
    exit 1
}
puts [format "path-classes: raw clamp term %.1f ps at SS, %s to %s" [get_property [lindex $raw 0] slack] \
    [get_full_name [get_property [lindex $raw 0] startpoint]] [get_full_name [get_property [lindex $raw 0] endpoint]]]
report_checks -from [get_ports {rst_n pwr_sw_iso}] -to $outputs -path_delay max -scene slow -fields {fanout cap slew}
