# Hand-off views

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timer_options.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set database [expr {[info exists ::env(HANDOFF_ODB)] ? $::env(HANDOFF_ODB) : "$results_dir/route.odb"}]
set spef_file $handoff_dir/$design_top.spef
file mkdir $handoff_dir

proc fail {message} {
    puts "View $::view: FAIL, $message"
    exit 1
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Move a checked view into place
proc publish {path} {
    file rename -force $path.part $path
    puts [format "View %s: wrote %s, %.1f MB" $::view $path [expr {[file size $path] / 1e6}]]
}

proc signal_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

# Build the view; a tool error fails it like a failed check
if {[catch {
    switch $view {
        lef {
            read_db $database
            set block [ord::get_db_block]
            set lef_file $handoff_dir/$design_top.lef

            # Block every layer in use over the die, and keep the pins
            write_abstract_lef -bloat_occupied_layers $lef_file.part

            # Hold the pins to the block's ports
            set text [read_text $lef_file.part]
            set pin_count [regexp -all -line {^\s*PIN\s} $text]
            set port_count [llength [$block getBTerms]]
            set supply_count [regexp -all -line {^\s*USE\s+(POWER|GROUND)\s*;} $text]
            puts "LEF: $pin_count pins, $supply_count of them supplies, for $port_count ports"
            if {$pin_count != $port_count} {
                fail "the abstract has $pin_count pins for $port_count ports"
            }
            if {$supply_count == 0} {
                fail "the abstract has no supply pin"
            }
            publish $lef_file
        }

        netlist {
            read_db $database
            set block [ord::get_db_block]

            # Find the cells without logic
            set physical_masters {}
            set physical_count 0
            set cell_count 0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                incr cell_count
                if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
                    incr physical_count
                    if {[$master getName] ni $physical_masters} {
                        lappend physical_masters [$master getName]
                    }
                }
            }
            puts "Netlist: $cell_count cells, $physical_count of them taps, fillers or decaps ([join [lsort $physical_masters] {, }])"

            # Write the logical netlist without them, and the full one with supplies
            set netlist_file $handoff_dir/$design_top.v
            set supply_netlist_file $handoff_dir/$design_top.pg.v
            if {[llength $physical_masters]} {
                write_verilog -remove_cells $physical_masters $netlist_file.part
            } else {
                write_verilog $netlist_file.part
            }
            write_verilog -include_pwr_gnd $supply_netlist_file.part

            # Check that each names the top module, and that only the full one has supplies
            foreach path [list $netlist_file.part $supply_netlist_file.part] {
                if {![regexp -line "^module $design_top\[ (\]" [read_text $path]]} {
                    fail "[file tail $path] has no module $design_top"
                }
            }
            if {[regexp {\.(VDD|VSS)\(} [read_text $netlist_file.part]]} {
                fail "the logical netlist ties cells to supplies"
            }
            set supply_text [read_text $supply_netlist_file.part]
            foreach net [list $always_on_net $switched_net $ground_net] {
                if {![regexp "\\.VDD\\($net\\)|\\.VSS\\($net\\)" $supply_text]} {
                    fail "no cell is tied to $net in the full netlist"
                }
            }
            publish $netlist_file
            publish $supply_netlist_file
        }

        spef {
            read_db $database
            set block [ord::get_db_block]

            # Extract with the kit's rules, which hold a single model for every corner
            set rules_file $platform_dir/rcx_patterns.rules
            set model_count [regexp -all -line {^DensityModel\s} [read_text $rules_file]]
            puts "SPEF: [file tail $rules_file] holds $model_count model(s); model 0 is extracted"
            extract_parasitics -ext_model_file $rules_file
            write_spef $spef_file.part

            # Count the nets against the signal nets of the block
            set signal_count 0
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND}} {
                    incr signal_count
                }
            }
            set net_count [regexp -all -line {^\*D_NET\s} [read_text $spef_file.part]]
            puts "SPEF: $net_count nets of $signal_count signal nets"
            if {$net_count == 0} {
                fail "the SPEF has no net"
            }
            publish $spef_file
        }

        liberty {
            set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
            set parasitics [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "spef"}]

            # Read this corner's views alone
            # With both corners in one session, the fast model took the slow
            # corner's clock-to-output. The macros have a typical view only.
            switch $corner {
                slow {
                    set corner_libs $slow_libs
                }
                fast {
                    set corner_libs {}
                    foreach lib $slow_libs {
                        set fast_lib [string map {_SS_ _FF_} $lib]
                        if {![file exists $fast_lib]} {
                            fail "no fast view $fast_lib"
                        }
                        lappend corner_libs $fast_lib
                    }
                }
                default {
                    fail "unknown corner $corner"
                }
            }
            foreach lib [concat $corner_libs $macro_libs] {
                read_liberty $lib
            }
            read_db $database
            set block [ord::get_db_block]

            # Take the extracted parasitics, or estimate them on an unrouted database
            switch $parasitics {
                spef {
                    read_spef $spef_file
                }
                placement {
                    source $rc_script
                    estimate_parasitics -placement
                    puts "Liberty: parasitics estimated from placement, not extracted"
                }
                default {
                    fail "unknown parasitics source $parasitics"
                }
            }

            # Copy the mode's hand-off constraints without their driving cells
            # The model would otherwise count the clock port's driver into every
            # arc, about 25 ps on ASAP7, on top of the driver of the level above.
            set handoff_sdc $handoff_dir/sdc/[file tail $sdc_file]
            set model_sdc $handoff_dir/model_$corner.sdc
            set kept {}
            set command ""
            set dropped 0
            foreach line [split [string trimright [read_text $handoff_sdc] \n] \n] {
                append command $line \n
                if {![info complete $command] || [string index $line end] eq "\\"} {
                    continue
                }
                if {[regexp {^\s*set_driving_cell\M} $command]} {
                    incr dropped
                } else {
                    append kept $command
                }
                set command ""
            }
            append kept $command
            set handle [open $model_sdc w]
            puts -nonewline $handle $kept
            close $handle
            puts "Liberty: $dropped set_driving_cell commands left out of the copy $model_sdc"
            if {$dropped == 0} {
                fail "no set_driving_cell found in $handoff_sdc; check that the copy is still needed"
            }

            # Time the routed tree with the stand-alone constraints, whose clocks are propagated
            read_sdc $model_sdc
            apply_timer_options
            puts [format "Liberty: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" \
                $corner [sta::worst_slack -max] [sta::worst_slack -min]]

            # Write the model
            set lib_file $handoff_dir/${design_top}_$corner.lib
            write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $lib_file.part

            # Hold the model's pins to the ports, and look for the clock's checks
            set text [read_text $lib_file.part]
            set model_pins [dict create]
            foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
                dict set model_pins $name 1
            }
            set missing {}
            foreach port [signal_ports $block] {
                if {![dict exists $model_pins $port]} {
                    lappend missing $port
                }
            }
            set arc_count [regexp -all {timing\s*\(\s*\)} $text]
            set setup_count [regexp -all {timing_type\s*:\s*"?setup_rising} $text]
            set hold_count [regexp -all {timing_type\s*:\s*"?hold_rising} $text]
            set edge_count [regexp -all {timing_type\s*:\s*"?rising_edge} $text]
            puts "Liberty: [dict size $model_pins] pins, $arc_count timing groups, $setup_count setup, $hold_count hold, $edge_count clock-to-output"
            if {[llength $missing]} {
                fail "[llength $missing] ports have no pin in the model: [lrange $missing 0 9]"
            }
            if {$setup_count == 0 || $hold_count == 0 || $edge_count == 0} {
                fail "the model lacks setup, hold or clock-to-output arcs"
            }
            publish $lib_file
        }

        default {
            fail "unknown view; HANDOFF_VIEW is lef, netlist, spef or liberty"
        }
    }
} message]} {
    fail $message
}

puts "View $view: took [expr {[clock seconds] - $stage_start}] s"
puts "View $view: PASS"
