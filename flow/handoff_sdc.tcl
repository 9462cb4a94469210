# Stand-alone constraints of a mode

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/timer_options.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set database [expr {[info exists ::env(HANDOFF_ODB)] ? $::env(HANDOFF_ODB) : "$results_dir/final.odb"}]
set parasitics_file [expr {[info exists ::env(HANDOFF_ODB_SPEF)] ? $::env(HANDOFF_ODB_SPEF) : "[file rootname $database].spef"}]
set constraints_dir [file normalize [file dirname $sdc_file]]
set mode_file $constraints_dir/nbu_$mode.sdc
set output_file $handoff_dir/sdc/nbu_$mode.sdc
file mkdir [file dirname $output_file]

proc fail {message} {
    puts "SDC $::mode: FAIL, $message"
    exit 1
}

# Words that stand for each SDC variable in the written file, as {kind text}
# with kind value, collection, edge (the words of at_mean_arrival) or path
set words [dict create]
set references {}

# Write a number without trailing zeros
proc number_text {value} {
    if {![string is double -strict $value]} {
        return $value
    }
    if {$value == round($value)} {
        return [expr {wide(round($value))}]
    }
    return [string trimright [format %.4f $value] 0]
}

# Replace each variable by its words, and refuse one that has none
proc substitute {text} {
    set result ""
    while {[regexp -indices {(\{\*\})?\$(\w+)} $text match expand name]} {
        set variable [string range $text {*}$name]
        if {![dict exists $::words $variable]} {
            error "no value for \$$variable in: [string trim $text]"
        }
        lassign [dict get $::words $variable] kind word
        set expanded [expr {[lindex $expand 0] >= 0}]
        if {$kind eq "path" || $expanded != ($kind eq "edge")} {
            error "\$$variable ($kind) can't be written out in: [string trim $text]"
        }
        append result [string range $text 0 [lindex $match 0]-1] $word
        set text [string range $text [lindex $match 1]+1 end]
    }
    return $result$text
}

# Early and late arrival at the reference register and the registers' mean, per corner, in ps
proc arrival_figures {clock pin} {
    set figures {}
    foreach corner {slow fast} {
        with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            error "no arrival of $clock at [get_full_name $pin] at the $corner corner"
        }
        lappend figures $early $late [mean_clock_arrival $clock $corner]
    }
    return $figures
}

# Read a constraint file command by command, run each, and return the lines
# that stand for it with every variable written out; its title is dropped
proc flatten {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set commands {}
    set command ""
    foreach line [split [string trimright $text \n] \n] {
        append command $line \n
        if {[info complete $command] && [string index $line end] ne "\\"} {
            lappend commands [string trimright $command \n]
            set command ""
        }
    }
    if {[string match "#*" [lindex $commands 0]]} {
        set commands [lrange $commands 1 end]
    }
    set outer_script [info script]
    info script $path
    set ::stopped 0
    set lines [walk $commands]
    set ::stopped 0
    info script $outer_script
    return $lines
}

# Write out the commands of a file or of a branch that the mode takes
proc walk {commands} {
    set lines {}
    set pending {}
    foreach command $commands {
        if {$::stopped} {
            break
        }
        set trimmed [string trim $command]

        # Keep comments and blank lines until a command shows they belong to it
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend pending $trimmed
            continue
        }

        if {$trimmed eq "return"} {
            set ::stopped 1
            break
        }

        if {[regexp {^set\s+(\w+)\s+(.+)$} $trimmed -> name value_text]} {
            uplevel #0 $command
            set value [set ::$name]
            if {[string match {\[at_mean_arrival *} $value_text]} {
                set clock [lindex $value 1]
                if {[lindex $value 2] ne "-reference_pin"} {
                    error "at_mean_arrival $clock gave no reference pin; is the tree built and the clock propagated?"
                }
                set pin [lindex $value 3]
                set pin_name [get_full_name $pin]
                if {[regexp {[{}\\]} $pin_name] || [llength [get_pins -quiet $pin_name]] != 1} {
                    error "the reference pin $pin_name of $clock can't be named in the SDC"
                }
                dict set ::words $name [list edge "-clock $clock -reference_pin \[get_pins {$pin_name}\]"]
                set figures [arrival_figures $clock $pin]
                lappend ::references $clock $pin_name {*}$figures
                lassign $figures slow_early slow_late slow_mean fast_early fast_late fast_mean
                lappend pending [format "# %s counts from %s," $clock $pin_name]
                lappend pending [format "# clocked early and late at %.1f and %.1f ps slow, %.1f and %.1f ps fast" \
                    $slow_early $slow_late $fast_early $fast_late]
                lappend pending [format "# (mean of the registers %.1f ps slow, %.1f ps fast)" $slow_mean $fast_mean]
            } elseif {[regexp {^\[(file|info)\M} $value_text]} {
                dict set ::words $name [list path $value]
            } elseif {[string match {\[expr *} $value_text]} {
                dict set ::words $name [list value [number_text $value]]
            } elseif {[string index $value_text 0] eq "\["} {
                dict set ::words $name [list collection [substitute $value_text]]
            } elseif {$value eq ""} {
                dict set ::words $name [list value {""}]
            } else {
                dict set ::words $name [list value [number_text $value]]
            }
            continue
        }

        if {[regexp {^source\s+(.+)$} $trimmed -> path_text]} {
            set path [file normalize [uplevel #0 [list subst $path_text]]]
            if {[file dirname $path] eq $::constraints_dir} {
                lappend lines {*}$pending
                set pending {}
                lappend lines {*}[flatten $path]
            } else {
                uplevel #0 [list source $path]
                lappend ::left_out $path
            }
            continue
        }

        # Take the branch that the mode sets, with its comments, and drop the other
        if {[string is list $trimmed] && [lindex $trimmed 0] eq "if"} {
            if {[llength $trimmed] != 3} {
                error "only a plain if can be written out: [lindex [split $trimmed \n] 0]"
            }
            if {[uplevel #0 [list expr [lindex $trimmed 1]]]} {
                set body [split [string trim [lindex $trimmed 2] \n] \n]
                set body [lmap line $body { string trimleft $line }]
                set inner {}
                set command ""
                foreach line $body {
                    append command $line \n
                    if {[info complete $command]} {
                        lappend inner [string trimright $command \n]
                        set command ""
                    }
                }
                lappend lines {*}$pending
                set pending {}
                lappend lines {*}[walk $inner]
            } else {
                set last_blank [lsearch -exact -all $pending ""]
                set pending [lrange $pending 0 [expr {[llength $last_blank] ? [lindex $last_blank end] : -1}]]
            }
            continue
        }

        uplevel #0 $command
        lappend lines {*}$pending [substitute $trimmed]
        set pending {}
    }
    return $lines
}

# Read the routed block as the final stage does, with its parasitics first
source $flow_dir/corners.tcl
read_db $database
if {![file exists $parasitics_file]} {
    fail "no parasitics $parasitics_file beside the database"
}
read_spef $parasitics_file
set ::clock_tree_built 1
set left_out {}

# Run the mode's constraints and write them out
if {![file exists $mode_file]} {
    fail "no constraints $mode_file for mode $mode"
}
if {[catch {set lines [flatten $mode_file]} message]} {
    fail $message
}
set_propagated_clock [all_clocks]
apply_timer_options

# Read the parasitics again, since loads set after them are timed wrongly until then
read_spef $parasitics_file

# Put one blank line ahead of each group
set text ""
set previous ""
foreach line $lines {
    if {$line eq "" && $previous eq ""} {
        continue
    }
    if {[string index $line 0] eq "#" && $previous ne "" && [string index $previous 0] ne "#"} {
        append text \n
    }
    append text $line \n
    set previous $line
}
set text [string trim $text \n]
append text "\n\n# Propagate the clocks through the routed tree\nset_propagated_clock \[all_clocks\]"

set header [list \
    "# Lepidolite-NBU constraints, mode $mode" \
    "" \
    "# Written from [file tail $mode_file] on [file tail $database] with its parasitics." \
    "# Port budgets count from the clock arrival at a reference register, the" \
    "# one nearest the mean arrival of the registers at both corners." \
    ""]
set handle [open $output_file.part w]
puts $handle [join $header \n]
puts $handle $text
close $handle

# Check that nothing of the sign-off procedures is left
foreach word {source at_mean_arrival mean_clock_arrival clock_arrival} {
    if {[regexp -line "^\[^#\]*\\m$word\\M" $text]} {
        fail "the written file still calls $word"
    }
}
if {![llength $references]} {
    fail "no port budget counts from a reference register"
}
foreach path $left_out {
    puts "SDC $mode: left out source $path"
}
foreach {clock pin slow_early slow_late slow_mean fast_early fast_late fast_mean} $references {
    puts [format "SDC %s: %s from %s, %.1f to %.1f ps slow (mean %.1f), %.1f to %.1f ps fast (mean %.1f)" \
        $mode $clock $pin $slow_early $slow_late $slow_mean $fast_early $fast_late $fast_mean]
}
foreach corner {slow fast} {
    puts [format "SDC %s: %s corner, worst setup slack %.2f ps, worst hold slack %.2f ps" \
        $mode $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

file rename -force $output_file.part $output_file
puts [format "SDC %s: wrote %s, %d lines" $mode $output_file [llength [split $text \n]]]
puts "SDC $mode: took [expr {[clock seconds] - $stage_start}] s"
