# Standard-cell power of one activity window at SS

source flow/settings.tcl
set_thread_count $thread_count
set layout_file $::env(CHECK_LAYOUT)

# Read the layout, at the slow corner only
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
} else {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout_file
}

# Write the netlist that the simulator runs, so that its names are the layout's
if {$::env(POWER_STEP) eq "netlist"} {
    write_verilog $::env(POWER_NETLIST)
    puts "idle-power: netlist of $layout_file written"
    exit 0
}

read_sdc constraints/nbu_func.sdc
set_propagated_clock [all_clocks]
source $rc_script
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "idle-power: parasitics from $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "idle-power: parasitics estimated from placement"
}

# Read the window's activity
# The dump holds the top-level nets of the flat netlist, so every pin takes
# the activity of its net.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation {report_activity_annotation}
set pin_count 0
set unannotated ""
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        incr pin_count $count
        if {$source eq "unannotated"} {
            set unannotated $count
        }
    }
}
if {$unannotated eq "" || $pin_count == 0} {
    puts $annotation
    error "idle-power: the activity annotation report could not be read"
}
puts "idle-power: activity annotated on [expr {$pin_count - $unannotated}] of $pin_count pins"

# Write the power by group
with_output_to_variable power_text {report_power -format json -digits 4}
set handle [open $::env(POWER_JSON) w]
puts $handle $power_text
close $handle
report_power
