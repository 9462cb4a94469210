# Port register clocks and hold cells

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# Read a stage's database, extracted or placed
source $flow_dir/corners.tcl
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$results_dir/final.odb"}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$results_dir/port_hold.rpt"}]
set shift_sdc_file [expr {[info exists ::env(PNR_SHIFT_SDC)] ? $::env(PNR_SHIFT_SDC) : "constraints/nbu_shift.sdc"}]
puts "port-hold: reading $database"
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Tell registers, macros and clock gates apart
proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# Collect the registers that a port reaches through logic alone
# Inputs are followed forward to register data pins, outputs backward from
# register outputs. Clocks, the scan controls that case analysis holds, and
# the inputs that a synchronizer takes are not followed.
set clock_ports {clk pclk scan_en scan_mode rst_n presetn pwr_sw_iso}
proc port_registers {direction} {
    global block clock_ports
    set found [dict create]
    set seen [dict create]
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $clock_ports || [$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} {
            continue
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]] || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                if {[is_register $inst]} {
                    if {[$mterm getName] in {D SI}} {
                        dict set found [$inst getName] 1
                    }
                } elseif {![is_sequential $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[is_register $inst]} {
                    dict set found [$inst getName] 1
                } elseif {![is_sequential $inst]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend pending [$input getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}
set intake [port_registers INPUT]
set launch [port_registers OUTPUT]
say [format "port-hold: %d intake registers, %d output registers" [llength $intake] [llength $launch]]

# Read a register's clock arrival, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Compare the port registers' arrival with the mean of all registers
set window 45.45
set intake_names [dict create]
foreach name $intake {
    dict set intake_names $name 1
}
set launch_names [dict create]
foreach name $launch {
    dict set launch_names $name 1
}
foreach corner {slow fast} {
    set all {}
    set arrivals [dict create intake {} output {}]
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set arrival [clock_arrival "[$inst getName]/CLK" $corner]
        if {$arrival eq ""} {
            continue
        }
        lappend all $arrival
        if {[dict exists $intake_names [$inst getName]]} {
            dict lappend arrivals intake $arrival
        }
        if {[dict exists $launch_names [$inst getName]]} {
            dict lappend arrivals output $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    say [format "port-hold: %s corner, %d registers on clk, mean arrival %.1f ps" $corner [llength $all] $mean]
    foreach class {intake output} {
        set values [dict get $arrivals $class]
        if {[llength $values] == 0} {
            continue
        }
        set sorted [lsort -real $values]
        set class_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set outside 0
        foreach value $values {
            if {abs($value - $mean) > $window} {
                incr outside
            }
        }
        say [format "port-hold: %s corner, %-6s registers %+.1f to %+.1f ps from the mean (mean %+.1f), %d beyond %.1f ps" \
            $corner $class [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}] \
            [expr {$class_mean - $mean}] $outside $window]
    }
}

# Find where a hold path through a cell starts and ends
# The path's pins run from its end back to the clock port, so the start is
# the first pin whose instance is entered next at its clock pin.
proc path_class {pin_name scene} {
    set ends [find_timing_paths -path_delay min -scenes $scene -through [get_pins $pin_name]]
    if {[llength $ends] == 0} {
        return ""
    }
    set pins [[[lindex $ends 0] path] pins]
    set end_pin [lindex $pins 0]
    set start ""
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set pin [lindex $pins $index]
        set next [lindex $pins [expr {$index + 1}]]
        if {![$next is_top_level_port] && [get_property $next name] in {CLK clk}} {
            set start [get_full_name [$pin instance]]
            break
        }
    }
    if {[$end_pin is_top_level_port]} {
        return "port outputs"
    }
    set end_inst [$end_pin instance]
    if {[get_property $end_inst is_macro]} {
        return "SRAM pins"
    }
    if {[get_property $end_pin name] eq "SI"} {
        return "scan chains"
    }
    if {$start eq ""} {
        return "port inputs"
    }
    set start_inst [get_cells $start]
    if {[get_property $start_inst is_macro]} {
        return "SRAM pins"
    }
    return "internal"
}

# Class each hold cell by its worst hold path in func, then in shift
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells [$inst getName]
    }
}
say "port-hold: [llength $hold_cells] hold cells"
set classes [dict create]
set unclassed {}
foreach name $hold_cells {
    set class [path_class $name/A fast]
    if {$class eq ""} {
        lappend unclassed $name
    } else {
        dict incr classes $class
    }
}
if {[llength $unclassed] > 0} {
    read_sdc $shift_sdc_file
    set_propagated_clock [all_clocks]
    set leftover {}
    foreach name $unclassed {
        set class [path_class $name/A fast]
        if {$class eq ""} {
            lappend leftover $name
        } else {
            dict incr classes "scan shift: $class"
        }
    }
    set unclassed $leftover
}
foreach class [lsort [dict keys $classes]] {
    say [format "port-hold: hold cells, %-28s %5d" $class [dict get $classes $class]]
}
say [format "port-hold: hold cells, %-28s %5d" "no timed path" [llength $unclassed]]
close $report
