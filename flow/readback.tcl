# Read-back of the hand-off views

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timer_options.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set step [setting HANDOFF_CHECK ""]
set mode [setting HANDOFF_MODE func]
set corner [setting HANDOFF_CORNER slow]
set handoff_dir [setting HANDOFF_DIR build/handoff]
set check_dir [setting HANDOFF_CHECK_DIR $handoff_dir/check]
set database [setting HANDOFF_ODB $results_dir/final.odb]
set flow_spef [setting HANDOFF_ODB_SPEF "[file rootname $database].spef"]
set liberty_file [setting HANDOFF_CHECK_LIBERTY $handoff_dir/${design_top}_$corner.lib]
set constraints_dir [file dirname $sdc_file]
set results_folder $check_dir/results
file mkdir $results_folder

# Differences allowed, in ps
# The setup and hold arcs agree with the block's own checks to the Liberty's
# two decimals. Once the block took the model's load axis as the output
# net's total capacitance, the clock-to-output arcs agreed within 0.69 ps on
# releases 1.0 and 1.1 and within 1.14 ps on the grade's layout of ECO 2.
set slack_tolerance 0.5
set check_tolerance 0.5
set delay_tolerance 1.5

set results {}
proc judge {passed text} {
    set line "[expr {$passed ? {PASS} : {FAIL}}] $text"
    lappend ::results $line
    puts "Check $::step: $line"
}

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_lines {path lines} {
    set handle [open $path.part w]
    puts $handle [join $lines \n]
    close $handle
    file rename -force $path.part $path
}

# Key and value lines that one step leaves for another
proc read_figures {path} {
    if {![file exists $path]} {
        error "no figures $path; its step did not run"
    }
    set figures [dict create]
    foreach line [split [string trim [read_text $path]] \n] {
        dict set figures [lrange $line 0 end-1] [lindex $line end]
    }
    return $figures
}

proc corner_libs {corner} {
    switch $corner {
        slow {
            set libs $::slow_libs
        }
        fast {
            set libs [lmap lib $::slow_libs { string map {_SS_ _FF_} $lib }]
        }
        default {
            error "unknown corner $corner"
        }
    }
    return [concat $libs $::macro_libs]
}

proc annotation_gaps {} {
    with_output_to_variable report {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        error "report_parasitic_annotation gave no count: $report"
    }
    return $count
}

# Read constraints, and count the names in them that match nothing
proc read_constraints {path} {
    with_output_to_variable messages [list read_sdc $path]
    puts -nonewline $messages
    return [regexp -all -line {STA-036\d|not found} $messages]
}

# Early and late arrival of a rise and a fall from the clock's rising edge;
# an edge that never arrives is left empty
proc clock_arrival {clock pin {corner ""}} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable report [list report_arrival {*}$scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $report -> rise_early rise_late fall_early fall_late]} {
        error "no arrival of $clock at [get_full_name $pin]: $report"
    }
    return [lmap time [list $rise_early $rise_late $fall_early $fall_late] {
        expr {[string is double -strict $time] ? $time : ""}
    }]
}

# Liberty tables: templates, and the timing groups of one pin
proc liberty_templates {text} {
    set templates [dict create]
    foreach {match name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
        set axes {}
        foreach number {1 2} {
            if {[regexp "variable_$number\\s*:\\s*(\\w+)" $body -> variable]
                && [regexp "index_$number\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index]} {
                lappend axes $variable [split [string map {" " ""} $index] ,]
            }
        }
        dict set templates $name $axes
    }
    return $templates
}

proc liberty_pin_text {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        return ""
    }
    set open [string first "\{" $text $start]
    set depth 0
    for {set at $open} {$at < [string length $text]} {incr at} {
        switch -- [string index $text $at] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $start $at]
                }
            }
        }
    }
    error "the Liberty's pin $pin does not close"
}

# {related type early {table {template rows}}} for each timing group of a pin
proc liberty_groups {pin_text} {
    set groups {}
    foreach group [lrange [split [regsub -all {timing\s*\(\s*\)} $pin_text \x01] \x01] 1 end] {
        if {![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $group -> related]
            || ![regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $group -> type]} {
            continue
        }
        set early [regexp {sdf_cond\s*:} $group]
        set tables {}
        foreach {match table template values} [regexp -all -inline {(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;} $group] {
            set rows {}
            foreach {row_match row} [regexp -all -inline {"([^"]*)"} $values] {
                lappend rows [split [string map {" " ""} $row] ,]
            }
            dict set tables $table [list $template $rows]
        }
        lappend groups [list $related $type $early $tables]
    }
    return $groups
}

# Value of a two-axis table at exactly these index values, given by the
# template's variable names
proc table_value {templates table point} {
    lassign $table template rows
    if {![dict exists $templates $template]} {
        error "no template $template"
    }
    lassign [dict get $templates $template] first_variable first_index second_variable second_index
    if {![dict exists $point $first_variable] || ![dict exists $point $second_variable]} {
        error "$template has the axes $first_variable and $second_variable"
    }
    set row [lsearch -real -exact $first_index [dict get $point $first_variable]]
    set column [lsearch -real -exact $second_index [dict get $point $second_variable]]
    if {$row < 0 || $column < 0} {
        error "$template has no point at $point"
    }
    return [lindex $rows $row $column]
}

proc nearest_index {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# Ports of each interface, as glob patterns
set interfaces {
    engine eng* CTU ctu_* writeback wb_* APB apb_* scan scan_* power pwr_* reset {rst_n presetn}
}

# Worst slack in a report_checks -format slack_only, or nothing without a path
proc report_slack {arguments} {
    with_output_to_variable report [list report_checks {*}$arguments -format slack_only -digits 4]
    set slacks [lmap {match value} [regexp -all -inline -line {^.*\S\s+(-?[0-9]+\.[0-9]+)\s*$} $report] { set value }]
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Worst setup and hold slack on the paths from each interface's inputs and to its outputs
proc port_slacks {scene} {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set slacks [dict create]
    foreach {interface pattern} $::interfaces {
        foreach {direction option} {input -from output -to} {
            set ports [get_ports -quiet -filter "direction == $direction" $pattern]
            if {![llength $ports]} {
                continue
            }
            foreach {side limit} {setup max hold min} {
                set slack [report_slack [list $option $ports -path_delay $limit {*}$options]]
                if {$slack ne ""} {
                    dict set slacks [list $interface $direction $side] $slack
                }
            }
        }
    }
    return $slacks
}

# Run the step; a tool error fails it like a failed check
if {[catch {
    switch $step {
        reference {
            # Time the routed database as the final stage does, with the mode's own constraints
            source $flow_dir/corners.tcl
            read_db $database
            read_spef $flow_spef
            set ::clock_tree_built 1
            read_sdc $constraints_dir/nbu_$mode.sdc
            set_propagated_clock [all_clocks]
            apply_timer_options
            read_spef $flow_spef
            set figures {}
            foreach corner {slow fast} {
                lappend figures "$corner setup [sta::worst_slack -max -corner $corner]"
                lappend figures "$corner hold [sta::worst_slack -min -corner $corner]"
                puts [format "Check reference: %s %s corner, worst setup slack %.2f ps, worst hold slack %.2f ps" \
                    $mode $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
            }
            lappend figures "unannotated [annotation_gaps]"
            foreach corner {slow fast} {
                dict for {key slack} [port_slacks $corner] {
                    lappend figures "port $key $corner $slack"
                }
            }
            judge 1 "reference $mode: the routed database timed at both corners, [llength [lsearch -all $figures port*]] port path slacks kept"

            # Keep the reference registers' arrivals for the abstract's ports
            foreach clock [lmap clock [all_clocks] { get_name $clock }] {
                set pin [lindex [at_mean_arrival $clock] 3]
                foreach corner {slow fast} {
                    lassign [clock_arrival $clock $pin $corner] rise_early rise_late
                    lappend figures "arrival $clock $corner early $rise_early" "arrival $clock $corner late $rise_late"
                }
            }
            write_lines $results_folder/reference_$mode.txt $figures

            # Hold each mode to the final stage's own line for it
            set final_log [file rootname $database].log
            if {![file exists $final_log] || ![regexp "Final: $mode, worst setup slack (\\S+) ps at the slow corner, worst hold slack (\\S+) ps at the fast one" [read_text $final_log] -> final_setup final_hold]} {
                judge 0 "reference $mode: no final slack line for the mode in $final_log"
            } else {
                set setup [sta::worst_slack -max -corner slow]
                set hold [sta::worst_slack -min -corner fast]
                foreach {side ours theirs} [list setup $setup $final_setup hold $hold $final_hold] {
                    judge [expr {abs($ours - $theirs) <= $slack_tolerance + 0.05}] [format \
                        "reference %s %s: %.2f ps here, %.1f ps in the final stage's log" $mode $side $ours $theirs]
                }
            }
        }

        netlist {
            # Read the hand-off netlist, parasitics and constraints alone, one corner
            set reference [read_figures $results_folder/reference_$mode.txt]
            foreach lib [corner_libs $corner] {
                read_liberty $lib
            }
            read_verilog $handoff_dir/$design_top.v
            link_design $design_top
            set unmatched [read_constraints $handoff_dir/sdc/nbu_$mode.sdc]
            apply_timer_options
            judge [expr {$unmatched == 0}] "netlist $mode $corner: $unmatched names in the SDC match nothing"
            read_spef $handoff_dir/$design_top.spef

            set gaps [annotation_gaps]
            set flow_gaps [dict get $reference unannotated]
            judge [expr {$gaps <= $flow_gaps}] "netlist $mode $corner: $gaps drivers without parasitics, $flow_gaps on the routed database"
            foreach {side limit} {setup max hold min} {
                set ours [sta::worst_slack -$limit]
                set flow [dict get $reference [list $corner $side]]
                set difference [expr {$ours - $flow}]
                judge [expr {abs($difference) <= $slack_tolerance}] [format \
                    "netlist %s %s %s: %.2f ps read back, %.2f ps on the routed database, difference %.2f ps" \
                    $mode $corner $side $ours $flow $difference]
            }

            # Compare the port paths of every interface
            set ours [port_slacks ""]
            set compared 0
            set largest 0.0
            set largest_key ""
            dict for {key flow} $reference {
                if {[lindex $key 0] ne "port" || [lindex $key end] ne $corner} {
                    continue
                }
                set port_key [lrange $key 1 end-1]
                incr compared
                if {![dict exists $ours $port_key]} {
                    judge 0 "netlist $mode $corner [join $port_key]: no path read back, [format %.2f $flow] ps on the routed database"
                    continue
                }
                set difference [expr {[dict get $ours $port_key] - $flow}]
                if {abs($difference) > $slack_tolerance} {
                    judge 0 [format "netlist %s %s %s: %.2f ps read back, %.2f ps on the routed database" \
                        $mode $corner [join $port_key] [dict get $ours $port_key] $flow]
                }
                if {abs($difference) >= abs($largest)} {
                    set largest $difference
                    set largest_key [join $port_key]
                }
            }
            set extra [expr {[dict size $ours] - $compared}]
            judge [expr {$compared > 0 && abs($largest) <= $slack_tolerance && $extra == 0}] [format \
                "netlist %s %s ports: %d interface slacks compared, largest difference %.2f ps (%s), %d more read back" \
                $mode $corner $compared $largest $largest_key $extra]
        }

        abstract {
            set reference [read_figures $results_folder/reference_func.txt]
            set lef_file $handoff_dir/$design_top.lef

            # Compare the pins of the abstract and the model
            set liberty_pins [dict create]
            set related_clocks [dict create]
            set text [read_text $liberty_file]
            foreach {match name body} [regexp -all -inline {\mpin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
                dict set liberty_pins $name [string tolower $body]
            }
            set clock_pins [lmap {match name} [regexp -all -inline {\mpin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true} $text] { set name }]
            set starts [lmap pair [regexp -all -inline -indices {\mpin\s*\(\s*"} $text] { lindex $pair 0 }]
            foreach start $starts end [concat [lrange $starts 1 end] [string length $text]] {
                set chunk [string range $text $start $end-1]
                regexp {"([^"]+)"} $chunk -> name
                foreach {match related} [regexp -all -inline {related_pin\s*:\s*"([^"]+)"} $chunk] {
                    if {$related in $clock_pins && $name ni $clock_pins} {
                        dict set related_clocks $name $related
                        break
                    }
                }
            }
            set lef_pins [dict create]
            foreach {match name direction use} [regexp -all -inline {\n\s*PIN\s+(\S+)\s+DIRECTION\s+(\w+)\s*;\s*USE\s+(\w+)\s*;} [read_text $lef_file]] {
                if {$use eq "SIGNAL"} {
                    dict set lef_pins $name [string tolower $direction]
                }
            }
            set mismatched {}
            foreach name [lsort -unique [concat [dict keys $liberty_pins] [dict keys $lef_pins]]] {
                if {![dict exists $liberty_pins $name] || ![dict exists $lef_pins $name]
                    || [dict get $liberty_pins $name] ne [dict get $lef_pins $name]} {
                    lappend mismatched $name
                }
            }
            judge [expr {[llength $mismatched] == 0 && [dict size $lef_pins] > 0}] \
                [string trimright "abstract $corner: [dict size $lef_pins] signal pins in the LEF, [dict size $liberty_pins] in the Liberty, [llength $mismatched] differ [lrange $mismatched 0 4]"]

            # Write an empty top around the block
            set widths [dict create]
            set directions [dict create]
            dict for {name direction} $liberty_pins {
                if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
                    dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit + 1) : $bit + 1}]
                } else {
                    set base $name
                    dict set widths $base 0
                }
                dict set directions $base $direction
            }
            set ports {}
            set connections {}
            foreach base [lsort [dict keys $widths]] {
                set width [dict get $widths $base]
                set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
                lappend ports "    [dict get $directions $base] $range$base"
                lappend connections "        .$base\($base\)"
            }
            set top_file $check_dir/nbu_chip.v
            write_lines $top_file [list \
                "// Empty top around the hand-off block" \
                "module nbu_chip (" \
                [join $ports ",\n"] \
                ");" \
                "    $design_top u_block (" \
                [join $connections ",\n"] \
                "    );" \
                "endmodule"]

            # Link the top to the abstract and the model
            read_lef $tech_lef
            read_lef $lef_file
            read_liberty $liberty_file
            read_verilog $top_file
            link_design nbu_chip
            set block [ord::get_db_block]
            set instances [$block getInsts]
            set linked [expr {[llength $instances] == 1 && [[[lindex $instances 0] getMaster] isBlock]
                && [llength [get_lib_cells -quiet */$design_top]] == 1}]
            set open 0
            foreach iterm [[lindex $instances 0] getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr open
                }
            }
            judge [expr {$linked && $open == 0}] "abstract $corner: nbu_chip links to the LEF block and its Liberty cell, $open of its signal pins open"

            # Time the top with the ports at the reference registers' arrival
            # That is a zero outside budget, so the slack is the block's own
            # share of each port path. Late and early arrivals stand in for the
            # reference pin, without its credit for a shared clock path.
            foreach line [split [read_text $handoff_dir/sdc/nbu_func.sdc] \n] {
                if {[regexp {^(create_clock|set_clock_uncertainty)\M} $line]} {
                    uplevel #0 $line
                }
            }
            set_propagated_clock [all_clocks]
            foreach port [get_ports *] {
                set name [get_full_name $port]
                if {![dict exists $related_clocks $name]} {
                    continue
                }
                set clock [dict get $related_clocks $name]
                set early [dict get $reference [list arrival $clock $corner early]]
                set late [dict get $reference [list arrival $clock $corner late]]
                if {[get_property $port direction] eq "input"} {
                    set_input_delay -clock $clock -max $late $port
                    set_input_delay -clock $clock -min $early $port
                } else {
                    set_output_delay -clock $clock -max [expr {-$early}] $port
                    set_output_delay -clock $clock -min [expr {-$late}] $port
                }
            }
            set endpoints [sta::endpoint_count]
            set setup [sta::worst_slack -max]
            set hold [sta::worst_slack -min]
            judge [expr {$endpoints > 0 && abs($setup) < 1e6 && abs($hold) < 1e6}] [format \
                "abstract %s: %d timed ends, worst setup slack %.2f ps, worst hold slack %.2f ps" $corner $endpoints $setup $hold]
        }

        arcs {
            set templates [liberty_templates [set liberty_text [read_text $liberty_file]]]

            # Time the routed block at the corner with the functional constraints,
            # less the port delays, loads, drivers and uncertainty, which the
            # model leaves to the level above
            # The model's arcs of the asynchronous inputs are plain setup checks,
            # so their port bounds are left out too.
            foreach lib [corner_libs $corner] {
                read_liberty $lib
            }
            read_db $database
            set kept {}
            set bounded {}
            foreach line [split [read_text $handoff_dir/sdc/nbu_func.sdc] \n] {
                if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay|set_load)\M} $line]} {
                    continue
                }
                if {[regexp {^set_max_delay\M.*-from (\[get_ports [^\]]*\])} $line -> ports]} {
                    lappend bounded {*}[lmap port [uplevel #0 [list subst $ports]] { get_full_name $port }]
                    continue
                }
                lappend kept $line
            }
            write_lines $check_dir/arcs_$corner.sdc $kept
            read_sdc $check_dir/arcs_$corner.sdc
            set_clock_uncertainty 0 [all_clocks]
            apply_timer_options
            read_spef $handoff_dir/$design_top.spef

            # Sample the first, middle and last port of each interface and direction
            set samples {}
            foreach {interface pattern} $interfaces {
                foreach direction {input output} {
                    set names [lsort -dictionary [lmap port [get_ports -quiet -filter "direction == $direction" $pattern] { get_full_name $port }]]
                    if {![llength $names]} {
                        continue
                    }
                    set picked [lsort -unique [list [lindex $names 0] [lindex $names [expr {[llength $names] / 2}]] [lindex $names end]]]

                    # Add the first port with arcs where none of these has one
                    set with_arcs 0
                    foreach name $picked {
                        incr with_arcs [expr {[llength [liberty_groups [liberty_pin_text $liberty_text $name]]] > 0}]
                    }
                    if {!$with_arcs} {
                        foreach name $names {
                            if {[llength [liberty_groups [liberty_pin_text $liberty_text $name]]]} {
                                lappend picked $name
                                break
                            }
                        }
                    }
                    foreach name $picked {
                        lappend samples $interface $direction $name
                    }
                }
            }

            set slews {0 40}
            set compared 0
            set check_differences {}
            set late_differences {}
            set early_differences {}
            set unused {}

            # Setup and hold of the inputs, against the block's checks
            foreach {interface direction name} $samples {
                if {$direction ne "input"} {
                    continue
                }
                set groups [liberty_groups [liberty_pin_text $liberty_text $name]]
                set clock [lindex [lindex $groups 0] 0]
                if {$clock eq ""} {
                    set clock [expr {[string match apb_* $name] ? "pclk" : "clk"}]
                }
                set period [get_property [get_clocks $clock] period]
                set port [get_ports $name]
                set_input_delay -clock $clock 0 $port
                set note [expr {$name in $bounded ? ", its port bound left out" : ""}]
                foreach {check limit type} {setup max setup_rising hold min hold_rising} {
                    set group [lsearch -inline -index 1 $groups $type]
                    set found {}
                    foreach slew $slews {
                        set_input_transition $slew [get_ports $clock]
                        set_input_transition $slew $port
                        foreach edge {rise fall} {
                            set slack [report_slack [list -${edge}_from $port -path_delay $limit]]
                            if {$slack eq ""} {
                                continue
                            }
                            set block [expr {$check eq "setup" ? $period - $slack : -$slack}]
                            lappend found $slew $edge $block
                        }
                    }
                    if {$group eq "" && ![llength $found]} {
                        puts "Check arcs: $interface $name $check, no arc in the model and no path in the block$note"
                        lappend unused "$name $check"
                        continue
                    }
                    if {$group eq "" || ![llength $found]} {
                        judge 0 "arcs $corner $interface $name $check: [expr {$group eq {} ? {no arc in the model} : {an arc in the model}}], [expr {[llength $found] ? {paths} : {no path}}] in the block$note"
                        continue
                    }
                    set worst 0.0
                    set worst_text ""
                    foreach {slew edge block} $found {
                        set model [table_value $templates [dict get [lindex $group 3] ${edge}_constraint] \
                            [list related_pin_transition $slew constrained_pin_transition $slew]]
                        set difference [expr {$model - $block}]
                        incr compared
                        if {abs($difference) >= abs($worst)} {
                            set worst $difference
                            set worst_text [format "%s at %s ps slew: model %.2f ps, block %.2f ps" $edge $slew $model $block]
                        }
                    }
                    set line [format "arcs %s %s %s %s: difference %.2f ps (%s)%s" $corner $interface $name $check $worst $worst_text $note]
                    if {abs($worst) > $check_tolerance} {
                        judge 0 $line
                    } else {
                        puts "Check arcs: $line"
                    }
                    lappend check_differences [list $worst "$name $check"]
                }
                set_input_transition 0 [get_ports $clock]
            }

            # Clock to output, against the block's arrivals without derates,
            # because the model's delay arcs carry none
            unset_timing_derate
            foreach {interface direction name} $samples {
                if {$direction ne "output"} {
                    continue
                }
                set groups [lsearch -all -inline -index 1 [liberty_groups [liberty_pin_text $liberty_text $name]] rising_edge]
                set port [get_ports $name]
                set clock [lindex [lindex $groups 0] 0]
                set loads {}
                foreach group $groups {
                    dict for {table value} [lindex $group 3] {
                        set axes [dict get $templates [lindex $value 0]]
                        if {$table in {cell_rise cell_fall} && [dict exists $axes total_output_net_capacitance]} {
                            set index [dict get $axes total_output_net_capacitance]
                            lappend loads [lindex $index 0] [nearest_index $index 10.0]
                        }
                    }
                }
                set loads [lsort -real -unique $loads]
                if {![llength $groups]} {
                    with_output_to_variable report [list report_arrival -digits 4 $port]
                    if {[regexp {\(\w+ \^\)} $report]} {
                        judge 0 "arcs $corner $interface $name clock-to-output: no arc in the model, a clocked arrival in the block"
                    } else {
                        puts "Check arcs: $interface $name clock-to-output, no arc in the model and no clocked arrival in the block"
                        lappend unused "$name clock-to-output"
                    }
                    continue
                }
                # The model's load axis is the output net's total capacitance,
                # whose first point is the port net's own wire, so the block
                # gets the rest of each point as its pin load
                with_output_to_variable net_report [list report_net -digits 6 [get_nets $name]]
                if {![regexp {Wire capacitance:\s*(\S+)} $net_report -> wire]} {
                    error "no wire capacitance of the net $name: $net_report"
                }
                set worst [dict create late 0.0 early 0.0]
                set worst_text [dict create late "" early ""]
                foreach load $loads {
                    if {$load < $wire - 1e-4} {
                        judge 0 "arcs $corner $interface $name clock-to-output: the model's load $load fF is under the net's own $wire fF"
                        continue
                    }
                    set_load [expr {max(0.0, $load - $wire)} ] $port
                    foreach slew $slews {
                        set_input_transition $slew [get_ports $clock]
                        lassign [clock_arrival $clock $port] rise_early rise_late fall_early fall_late
                        foreach group $groups {
                            set side [expr {[lindex $group 2] ? "early" : "late"}]
                            dict for {table value} [lindex $group 3] {
                                if {$table ni {cell_rise cell_fall}} {
                                    continue
                                }
                                set edge [string range $table 5 end]
                                set block [set ${edge}_$side]
                                set point [list input_net_transition $slew total_output_net_capacitance $load]
                                if {$block eq "" || [catch {table_value $templates $value $point} model]} {
                                    continue
                                }
                                set difference [expr {$model - $block}]
                                incr compared
                                if {abs($difference) >= abs([dict get $worst $side])} {
                                    dict set worst $side $difference
                                    dict set worst_text $side [format "%s at %s ps and %s fF: model %.2f ps, block %.2f ps" \
                                        $edge $slew $load $model $block]
                                }
                            }
                        }
                    }
                }
                set_input_transition 0 [get_ports $clock]
                foreach side {late early} {
                    set line [format "arcs %s %s %s %s clock-to-output: difference %.2f ps (%s)" \
                        $corner $interface $name $side [dict get $worst $side] [dict get $worst_text $side]]
                    if {abs([dict get $worst $side]) > $delay_tolerance || [dict get $worst_text $side] eq ""} {
                        judge 0 $line
                    } else {
                        puts "Check arcs: $line"
                    }
                    lappend ${side}_differences [list [dict get $worst $side] $name]
                }
            }

            # Sum up by kind of arc
            foreach {kind differences tolerance} [list "setup and hold" $check_differences $check_tolerance \
                    "late clock-to-output" $late_differences $delay_tolerance \
                    "early clock-to-output" $early_differences $delay_tolerance] {
                set largest [lindex [lsort -real -decreasing -index 0 [lmap item $differences { list [expr {abs([lindex $item 0])}] {*}$item }]] 0]
                lassign $largest size difference label
                set within 0
                foreach item $differences {
                    incr within [expr {abs([lindex $item 0]) <= $tolerance}]
                }
                judge [expr {[llength $differences] > 0 && $within == [llength $differences]}] [format \
                    "arcs %s %s: %d of %d sampled arcs within %.1f ps, largest difference %.2f ps (%s)" \
                    $corner $kind $within [llength $differences] $tolerance $difference $label]
            }
            judge [expr {$compared > 0}] "arcs $corner: $compared table points on [expr {[llength $samples] / 3}] sampled ports, [llength $unused] arcs that neither the model nor the block has ([join $unused {, }])"
        }

        report {
            # Gather every step's verdicts into one short report
            set steps {}
            foreach mode {func func_swoff shift} {
                lappend steps reference_$mode
            }
            foreach mode {func func_swoff shift} {
                foreach corner {slow fast} {
                    lappend steps netlist_${mode}_$corner
                }
            }
            foreach corner {slow fast} {
                lappend steps abstract_$corner arcs_$corner
            }
            set lines {}
            foreach name $steps {
                set path $results_folder/$name.verdicts
                if {![file exists $path]} {
                    lappend lines "FAIL $name: the step left no verdicts, see $name.log"
                    continue
                }
                foreach line [split [read_text $path] \n] {
                    if {$line ne ""} {
                        lappend lines $line
                    }
                }
            }
            # Mark the listed misses, each of which must still fail
            # A listed miss is a verdict that fails and stays in the report,
            # with its reason, without stopping the hand-off. A row that no
            # verdict matches is stale and fails.
            set misses_file [file join $flow_dir handoff_misses.txt]
            set misses {}
            foreach row [split [read_text $misses_file] \n] {
                if {[string trim $row] eq "" || [string match "#*" $row]} {
                    continue
                }
                if {![regexp {^(.+?)\s+\|\s+(.+)$} $row -> pattern reason]} {
                    lappend lines "FAIL listed misses: unread row '$row' in $misses_file"
                    continue
                }
                lappend misses [string trim $pattern] $reason
            }
            set marked {}
            foreach {pattern reason} $misses {
                set found 0
                foreach line $lines {
                    if {[string match "FAIL $pattern" $line]} {
                        incr found
                    }
                }
                if {!$found} {
                    lappend marked "FAIL listed miss that no verdict shows: $pattern"
                }
            }
            set lines [lmap line $lines {
                set listed ""
                foreach {pattern reason} $misses {
                    if {[string match "FAIL $pattern" $line]} {
                        set listed $reason
                        break
                    }
                }
                expr {$listed eq "" ? $line : "MISS [string range $line 5 end] (listed: $listed)"}
            }]
            lappend lines {*}$marked
            set passed [llength [lsearch -all $lines PASS*]]
            set failed [llength [lsearch -all $lines FAIL*]]
            set missed [llength [lsearch -all $lines MISS*]]
            set report [list \
                "Hand-off read-back" \
                "" \
                "Layout: $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M}])" \
                "Views: $handoff_dir" \
                "Tolerances: slack $slack_tolerance ps, setup and hold arcs $check_tolerance ps, clock-to-output arcs $delay_tolerance ps" \
                "" \
                {*}$lines \
                "" \
                "$passed passed, $failed failed, $missed listed misses"]
            write_lines $check_dir/report.txt $report
            foreach line $lines {
                if {[string match FAIL* $line] || [string match MISS* $line]} {
                    puts "Check report: $line"
                }
            }
            puts "Check report: $passed passed, $failed failed, $missed listed misses, see $check_dir/report.txt"
            if {$failed || !$passed} {
                exit 1
            }
            exit 0
        }

        default {
            error "unknown step; HANDOFF_CHECK is reference, netlist, abstract, arcs or report"
        }
    }
} message]} {
    judge 0 "$step: could not run, $message"
}

set name [expr {$step in {reference} ? "reference_$mode" : $step in {netlist} ? "netlist_${mode}_$corner" : "${step}_$corner"}]
write_lines $results_folder/$name.verdicts $results
puts "Check $step: took [expr {[clock seconds] - $stage_start}] s"
