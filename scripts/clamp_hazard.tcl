# Clamp enable hazard proof
#
# Proves on a netlist that a change of scan_mode cannot glitch a clamp enable
# while both sources of the clamp control agree: the clamp registers and
# pwr_sw_iso both closing the clamps, or both opening them. The proof is
# ternary simulation: scan_mode is left unknown (X) and every other input of
# the block is left unknown too, except the clamp registers' outputs and
# pwr_sw_iso. Each cell is evaluated by its Liberty function in three-valued
# logic, gate by gate, with no reconvergent unknowns resolved. An enable that
# comes out constant then holds its value while scan_mode moves, whatever the
# delays of the cells and wires between them, as long as each library cell
# holds its output while one input moves and another input controls it. An
# enable that comes out unknown may glitch, and fails the proof.
#
# Before the two proof states, the script finds from the netlist itself which
# enable value closes a clamp and which opens it, and that scan_mode reaches
# every enable when the sources disagree, so that a constant in the proof
# states cannot come from a scan_mode that is cut off.

source flow/settings.tcl
set_thread_count $thread_count
set netlist $::env(CHECK_NETLIST)
set results $::env(CLAMP_HAZARD_RESULTS)
set failures {}

# Print a line of the check
proc say {message} {
    puts "clamp-hazard: $message"
    flush stdout
}

# Keep a reason to fail
proc fail {message} {
    global failures
    lappend failures $message
    say "failed: $message"
}

# End with the verdict
proc finish {} {
    global failures
    if {[llength $failures] > 0} {
        say "[llength $failures] reasons, see above"
        puts "clamp-hazard: FAIL"
        exit 1
    }
    puts "clamp-hazard: PASS"
    exit 0
}

# Read the logic value of one pin or port, 0, 1 or X
proc pin_value {pin} {
    with_output_to_variable text {report_constant $pin}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) ([01X])(\s|$)} $line -> name value]} {
            return $value
        }
    }
    return ""
}

# Count the values of a list of pins, and keep them by name
proc pin_values {pins} {
    set counts {0 0 1 0 X 0 none 0}
    set values {}
    foreach pin $pins {
        set value [pin_value $pin]
        if {$value eq ""} {
            set value none
        }
        dict incr counts $value
        dict set values [get_full_name $pin] $value
    }
    return [list $counts $values]
}

# Read the views and the netlist
if {![file exists $netlist]} {
    say "$netlist is missing, so nothing was proved"
    puts "clamp-hazard: FAIL"
    exit 1
}
file mkdir $results
say "reading $netlist"
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

# Find the clamp cells and each one's enable pin, the one that the clamp
# control's output nets reach
set cells [get_cells -hierarchical *]
set clamps {}
foreach cell $cells {
    set name [get_full_name $cell]
    if {[regexp $clamp_pattern $name] && [string match *.bit_clamp $name]} {
        lappend clamps $cell
    }
}
set enable_nets [get_nets -quiet {clamp_n* u_iso_control.clamp_n*}]
set enable_reach {}
if {[llength $enable_nets] > 0} {
    foreach pin [get_fanout -from $enable_nets] {
        dict set enable_reach [get_full_name $pin] 1
    }
}
set clamp_enables {}
foreach clamp $clamps {
    set found {}
    foreach pin [get_pins -of_objects $clamp -filter "direction == input"] {
        if {[dict exists $enable_reach [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    if {[llength $found] == 1} {
        lappend clamp_enables [lindex $found 0]
    } else {
        fail "[get_full_name $clamp] has [llength $found] pins reached from the enable nets, expected 1"
    }
}
say "clamps: [llength $clamp_enables] enable pins of [llength $clamps] clamp cells, from [llength $enable_nets] enable nets"
if {[llength $clamps] == 0 || [llength $enable_nets] == 0} {
    fail "no clamp cell or no clamp enable net found"
}

# Find the clamp registers and the output pin that each drives
# A register's Q pin carries the closed state, its QN pin the complement.
set register_count 10
set register_pins {}
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {![regexp {^clamp_closed_q\[([0-9]+)\]} $name -> bit]} {
        continue
    }
    set driven {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $pin] ne ""} {
            lappend driven $pin
        }
    }
    if {[llength $driven] != 1} {
        fail "$name drives [llength $driven] nets from its outputs, expected 1"
        continue
    }
    set pin [lindex $driven 0]
    switch -- [get_property $pin lib_pin_name] {
        Q {set inverted 0}
        QN {set inverted 1}
        default {
            fail "$name drives its net from pin [get_property $pin lib_pin_name], neither Q nor QN"
            continue
        }
    }
    lappend register_pins [list $pin $inverted]
}
say "registers: [llength $register_pins] clamp registers found"
if {[llength $register_pins] != $register_count} {
    fail "[llength $register_pins] clamp registers found, expected $register_count"
}
if {[llength $failures] > 0} {
    finish
}

# Hold the clamp registers at a closed state (1) or an open one (0), and
# pwr_sw_iso and scan_mode at a value or free (X)
proc hold {closed isolation scan_mode} {
    global register_pins
    unset_case_analysis [get_ports {pwr_sw_iso scan_mode}]
    foreach entry $register_pins {
        lassign $entry pin inverted
        catch {unset_case_analysis $pin}
        set_case_analysis [expr {$closed ^ $inverted}] $pin
    }
    foreach {port value} [list pwr_sw_iso $isolation scan_mode $scan_mode] {
        if {$value ne "X"} {
            set_case_analysis $value [get_ports $port]
        }
    }
    # Refuse a state whose held values did not take
    set seen [list [pin_value [get_ports pwr_sw_iso]] [pin_value [get_ports scan_mode]]]
    if {$seen ne [list $isolation $scan_mode]} {
        fail "held pwr_sw_iso $isolation and scan_mode $scan_mode, but the timer reads $seen"
    }
}

# Run one state and return the enables' counts and values
proc state {label closed isolation scan_mode} {
    global clamp_enables results
    hold $closed $isolation $scan_mode
    lassign [pin_values $clamp_enables] counts values
    set handle [open $results/[string map {" " _} $label].txt w]
    dict for {name value} $values {
        puts $handle "$name $value"
    }
    close $handle
    say [format "%-44s enables %d at 0, %d at 1, %d unknown" \
        "$label (registers [expr {$closed ? "closed" : "open"}], pwr_sw_iso $isolation, scan_mode $scan_mode):" \
        [dict get $counts 0] [dict get $counts 1] [dict get $counts X]]
    if {[dict get $counts none] > 0} {
        fail "$label: [dict get $counts none] enables without a value from the timer"
    }
    return [list $counts $values]
}

# Every enable takes one value in a state
proc all_at {counts value} {
    global clamp_enables
    return [expr {[dict get $counts $value] == [llength $clamp_enables]}]
}

# Find the closing and opening enable values: with the registers closed and
# pwr_sw_iso 0, functional use (scan_mode 0) closes the clamps and scan mode
# (scan_mode 1) opens them, as the specification's clamp table says
lassign [state "functional closed" 1 0 0] closed_counts
lassign [state "scan open" 1 0 1] open_counts
set closed_value ""
set open_value ""
foreach value {0 1} {
    if {[all_at $closed_counts $value]} {
        set closed_value $value
    }
    if {[all_at $open_counts $value]} {
        set open_value $value
    }
}
if {$closed_value eq "" || $open_value eq "" || $closed_value eq $open_value} {
    fail "the enables do not take one closing and one opening value (closed '$closed_value', open '$open_value')"
    finish
}
say "polarity: an enable at $closed_value closes its clamp, at $open_value opens it"

# scan_mode must reach every enable when the sources disagree
lassign [state "sources disagree" 1 0 X] reach_counts
if {![all_at $reach_counts X]} {
    fail "scan_mode does not reach every enable while the sources disagree, so a constant below proves nothing"
}

# The proof states: both sources close, and both open
foreach {label closed isolation expected} [list \
        "both close" 1 1 $closed_value \
        "both open" 0 0 $open_value] {
    lassign [state $label $closed $isolation X] counts values
    if {![all_at $counts $expected]} {
        set bad {}
        dict for {name value} $values {
            if {$value ne $expected} {
                lappend bad "$name $value"
            }
        }
        fail "$label: [llength $bad] enables not held at $expected while scan_mode is unknown, for example [lrange $bad 0 2]"
    }
}

if {[llength $failures] == 0} {
    say "proved: while both sources close the clamps, or both open them, all [llength $clamp_enables]\
        clamp enables hold their value for any change of scan_mode"
}
finish
