# Timing figures for the sign-off correlation

set repo_dir [file dirname [file dirname [file normalize [info script]]]]
source $repo_dir/flow/settings.tcl
set out_dir $::env(CORR_DIR)
set mode [expr {[info exists ::env(CORR_MODE)] ? $::env(CORR_MODE) : "func"}]
set corner_set [expr {[info exists ::env(CORR_CORNERS)] ? $::env(CORR_CORNERS) : "slow fast"}]
set layout_db [expr {[info exists ::env(CORR_DB)] ? $::env(CORR_DB) : "$results_dir/final.odb"}]
set parasitics [expr {[info exists ::env(CORR_PARASITICS)] ? $::env(CORR_PARASITICS) : "extract"}]
set extract_args [expr {[info exists ::env(CORR_EXTRACT_ARGS)] ? $::env(CORR_EXTRACT_ARGS) : ""}]
set sdc_order [expr {[info exists ::env(CORR_ORDER)] ? $::env(CORR_ORDER) : "flow"}]
set path_list [expr {[info exists ::env(CORR_PATHS)] ? $::env(CORR_PATHS) : ""}]
set net_list [expr {[info exists ::env(CORR_NETS)] ? $::env(CORR_NETS) : ""}]
set net_count 300
set mode_sdc $repo_dir/constraints/nbu_$mode.sdc
set tag "${mode}_[join $corner_set _]"
set_thread_count $thread_count
file mkdir $out_dir
puts "compare-timing: $mode at [join $corner_set {, }], parasitics $parasitics, constraints read $sdc_order"

# Stop on inputs that are missing
foreach file [list $layout_db $mode_sdc] {
    if {![file exists $file]} {
        puts "compare-timing: $file is missing"
        exit 1
    }
}
if {$parasitics ni {extract estimate} && ![file exists $parasitics]} {
    puts "compare-timing: $parasitics is missing"
    exit 1
}

# Read the libraries of the corners
# The slow and fast corners are the flow's own. The flow has no typical
# corner, so one is built here the same way from the TT views.
if {$corner_set eq "slow fast"} {
    source $repo_dir/flow/corners.tcl
} elseif {$corner_set eq "typical"} {
    define_corners typical
    foreach lib $slow_libs {
        set typical_lib [string map {_SS_ _TT_} $lib]
        if {![file exists $typical_lib]} {
            puts "compare-timing: no typical view $typical_lib"
            exit 1
        }
        read_liberty -corner typical $typical_lib
    }
    foreach lib $macro_libs {
        read_liberty -corner typical $lib
    }
} else {
    puts "compare-timing: CORR_CORNERS is 'slow fast' or 'typical', not '$corner_set'"
    exit 1
}

# Read the layout
read_db $layout_db
set ::clock_tree_built 1

proc read_constraints {} {
    global mode_sdc
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
        source $::env(PNR_OPTIONS)
    }
}

# Read parasitics into each corner, as the flow reads its extraction
proc read_into_corners {file} {
    global corner_set
    foreach corner $corner_set {
        read_spef -corner $corner $file
    }
}

proc load_parasitics {} {
    global parasitics extract_args platform_dir out_dir tag rc_script signal_layers clock_layers routing_adjustment
    if {$parasitics eq "extract"} {
        set spef_file $out_dir/$tag.spef
        if {![file exists $spef_file]} {
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_args
            write_spef $spef_file
        }
        read_into_corners $spef_file
    } elseif {$parasitics eq "estimate"} {
        source $rc_script
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_global_routing_layer_adjustment $signal_layers $routing_adjustment
        estimate_parasitics -global_routing
    } else {
        read_into_corners $parasitics
    }
}

# Load constraints and parasitics in the chosen order
# The flow reads the constraints first. Sign-off reads the parasitics first,
# so that the port budgets' reference registers are picked on extracted
# wires, and reads them again after the constraints.
if {$sdc_order eq "flow"} {
    read_constraints
    load_parasitics
} elseif {$sdc_order eq "after"} {
    load_parasitics
    read_constraints
    load_parasitics
} else {
    puts "compare-timing: CORR_ORDER is flow or after, not '$sdc_order'"
    exit 1
}
foreach corner $corner_set {
    puts [format "compare-timing: %s worst setup %.2f ps, worst hold %.2f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} {
        return "-"
    }
    return [get_full_name $object]
}

proc port_or_pin {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return $port
    }
    return [get_pins $name]
}

# Write the worst path to every endpoint
set handle [open $out_dir/$tag.ends.tsv w]
foreach corner $corner_set {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000000 -endpoint_path_count 1]
        foreach end $ends {
            puts $handle [join [list $corner $side [format %.3f [get_property $end slack]] \
                [name_of [get_property $end endpoint]] [name_of [get_property $end startpoint]]] \t]
        }
        puts "compare-timing: $corner $side, [llength $ends] endpoints"
    }
}
close $handle

# Time the listed paths by their start and end points
# A register's startpoint is its output pin, so such a path is found
# through that pin.
if {$path_list ne ""} {
    set source [open $path_list]
    set handle [open $out_dir/$tag.paths.tsv w]
    set found 0
    set missing 0
    while {[gets $source line] >= 0} {
        lassign [split $line \t] corner side start end
        if {$corner ni $corner_set} {
            continue
        }
        set start_object [port_or_pin $start]
        set from_option [expr {[get_ports -quiet $start] ne "" ? "-from" : "-through"}]
        set paths [find_timing_paths -path_delay $side -scenes $corner $from_option $start_object -to [port_or_pin $end]]
        if {[llength $paths] == 0} {
            puts $handle [join [list $corner $side none $start $end] \t]
            incr missing
            continue
        }
        set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 0]
        puts $handle [join [list $corner $side [format %.3f $worst] $start $end] \t]
        incr found
    }
    close $source
    close $handle
    puts "compare-timing: $found listed paths timed, $missing not found"
}

# Write the latency and slew at every register clock pin
# The latency is the middle of the early and late arrival at the rising
# edge, which is how sign-off gives it.
set handle [open $out_dir/$tag.sinks.tsv w]
set unparsed 0
foreach corner $corner_set {
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
        with_output_to_variable slews { report_slews -scenes $corner -digits 3 $pin }
        if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> clock early late]
            || ![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $slews -> rise_slew fall_slew]} {
            incr unparsed
            continue
        }
        puts $handle [join [list $corner $clock [name_of $pin] [format %.3f [expr {($early + $late) / 2.0}]] $rise_slew $fall_slew] \t]
    }
}
close $handle
if {$unparsed > 0} {
    puts "compare-timing: $unparsed register clock pins could not be read"
    exit 1
}

# Write slew and load of the worst nets, and of the listed ones
proc net_rows {corner kind nets} {
    set rows {}
    foreach net $nets {
        with_output_to_variable report { report_check_types -$kind -net $net -max_count 1 -scenes $corner -digits 3 }
        if {[regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $report -> pin limit value slack]} {
            lappend rows [list $corner $kind [name_of $net] $pin $limit $value $slack]
        }
    }
    return $rows
}

proc worst_nets {corner kind count} {
    with_output_to_variable report { report_check_types -$kind -max_count [expr {4 * $count}] -scenes $corner -digits 3 }
    set nets {}
    foreach {- pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \((?:MET|VIOLATED)\)} $report] {
        set net [get_nets -quiet -of_objects [port_or_pin $pin]]
        if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
            lappend nets [get_full_name $net]
        }
        if {[llength $nets] >= $count} {
            break
        }
    }
    return $nets
}

proc write_nets {file corner_set count listed} {
    set handle [open $file w]
    foreach corner $corner_set {
        foreach kind {max_slew max_capacitance} {
            set nets [worst_nets $corner $kind $count]
            foreach net $listed {
                if {[lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                }
            }
            foreach row [net_rows $corner $kind [get_nets $nets]] {
                puts $handle [join $row \t]
            }
        }
    }
    close $handle
}

set listed_nets {}
if {$net_list ne ""} {
    set source [open $net_list]
    set listed_nets [lsearch -all -inline -not [split [read -nonewline $source] \n] {}]
    close $source
}
write_nets $out_dir/$tag.nets.tsv $corner_set $net_count $listed_nets
puts "compare-timing: slew and load written for the $net_count worst nets and [llength $listed_nets] listed ones"

# Read slew and load again with the case analysis lifted
# The timer gives a net that a constant holds no slew of its own, while
# sign-off reads the slew of every net as if it switched. The scan enable
# tree is held in every mode, so it is never repaired otherwise.
set held [concat [get_ports {scan_en scan_mode pwr_sw_iso}] [get_pins -quiet -hierarchical *bit_clamp/B]]
foreach object $held {
    catch {unset_case_analysis $object}
}
write_nets $out_dir/$tag.nets_free.tsv $corner_set $net_count $listed_nets
puts "compare-timing: slew and load written with [llength $held] held pins and ports set free"
puts "compare-timing: done, figures in $out_dir"
