# Scan capture proof

source flow/settings.tcl
set_thread_count $thread_count
set netlist $::env(CHECK_NETLIST)
set results $::env(CAPTURE_PROOF_RESULTS)
set damage [expr {[info exists ::env(CAPTURE_PROOF_DAMAGE)] ? $::env(CAPTURE_PROOF_DAMAGE) : ""}]
set isolation [expr {[info exists ::env(CAPTURE_PROOF_ISOLATION)] ? $::env(CAPTURE_PROOF_ISOLATION) : ""}]
set switched_list [expr {[info exists ::env(CAPTURE_PROOF_SWITCHED)] ? $::env(CAPTURE_PROOF_SWITCHED) : ""}]
set failures {}

# Print a line of the check
proc say {message} {
    puts "capture-proof: $message"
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
        puts "capture-proof: FAIL"
        exit 1
    }
    puts "capture-proof: PASS"
    exit 0
}

# Name a list of timer objects
proc names {objects} {
    set result {}
    foreach object $objects {
        lappend result [get_full_name $object]
    }
    return $result
}

# Keep the names that a dict holds
proc members {names lookup} {
    set result {}
    foreach name $names {
        if {[dict exists $lookup $name]} {
            lappend result $name
        }
    }
    return $result
}

# Read the logic value of every pin of a cell, 0, 1 or X
proc pin_values {cell} {
    with_output_to_variable text {report_constant $cell}
    set values {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) ([01X])(\s|$)} $line -> pin value]} {
            dict set values $pin $value
        }
    }
    return $values
}

# Read the logic value of one pin or port
proc pin_value {pin} {
    return [lindex [dict values [pin_values $pin]] 0]
}

# Turn a Liberty function into a Tcl expression over the array bit
proc function_expression {function inputs} {
    set result ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
        switch -- $token {
            "!" {append result "!"}
            "*" - "&" {append result " && "}
            "+" - "|" {append result " || "}
            "^" {append result " ^ "}
            "(" - ")" {append result $token}
            default {
                if {$token ni $inputs} {
                    return ""
                }
                append result "\$bit($token)"
            }
        }
    }
    return $result
}

# Follow a net back through buffers and inverters to the signal it carries
# Returns the signal's net and whether the net carries its complement.
proc net_signal {net} {
    global signal_cache
    set name [get_full_name $net]
    if {[info exists signal_cache($name)]} {
        return $signal_cache($name)
    }
    set signal [list $name 0]

    # Enter the net before following it, so that a loop of inverters ends at itself
    set signal_cache($name) $signal
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set cell [get_cells -of_objects $drivers]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set library_cell [get_full_name [get_property $cell liberty_cell]]
        set function [get_property [get_lib_pins "$library_cell/[get_property $drivers lib_pin_name]"] function]
        set function [string map {( "" ) "" " " ""} $function]
        if {[llength $inputs] == 1 && [get_nets -quiet -of_objects $inputs] ne ""} {
            set input [get_property $inputs lib_pin_name]
            if {$function in [list $input "!$input"]} {
                lassign [net_signal [get_nets -of_objects $inputs]] root inverted
                set signal [list $root [expr {$inverted ^ ($function ne $input)}]]
            }
        }
    }
    set signal_cache($name) $signal
    return $signal
}

# Decide whether an output ignores one signal, given the constants on the pins
# Pins that carry one signal share a variable, so that a cell that sees the
# same signal twice (an OA331 with A1 on a net and B1 on its buffered copy)
# is judged on its real function.
proc output_ignores {expression pin_signals values signal} {
    set free {}
    foreach {pin pin_signal} $pin_signals {
        set root [lindex $pin_signal 0]
        if {[dict get $values $pin] eq "X" && $root ne $signal && $root ni $free} {
            lappend free $root
        }
    }
    for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
        set outcome {}
        foreach side {0 1} {
            foreach {pin pin_signal} $pin_signals {
                lassign $pin_signal root inverted
                set value [dict get $values $pin]
                if {$value ne "X"} {
                    set bit($pin) $value
                } elseif {$root eq $signal} {
                    set bit($pin) [expr {$side ^ $inverted}]
                } else {
                    set bit($pin) [expr {(($pattern >> [lsearch -exact $free $root]) & 1) ^ $inverted}]
                }
            }
            lappend outcome [expr $expression]
        }
        if {[lindex $outcome 0] != [lindex $outcome 1]} {
            return 0
        }
    }
    return 1
}

# Read the views and the netlist
if {![file exists $netlist]} {
    say "$netlist is missing, so nothing was proved"
    puts "capture-proof: FAIL"
    exit 1
}

# Hold pwr_sw_iso at 0 for the damage step too, unless told otherwise, since
# the wrapper gating it removes does not depend on pwr_sw_iso
if {$damage ne "" && $isolation eq ""} {
    set isolation 0
}
if {$isolation ni {0 1}} {
    say "no value of pwr_sw_iso to hold (CAPTURE_PROOF_ISOLATION is '$isolation'), so nothing was proved"
    puts "capture-proof: FAIL"
    exit 1
}
file mkdir $results
say "reading $netlist"
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

# Refuse connected cells without a timing view, whose arcs the timer can't follow
# Taps and fillers have no Liberty view and no connection, so they carry no path.
set cells [get_cells -hierarchical *]
set unlinked {}
set physical 0
set library_cells {}
foreach cell $cells {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell ni {"" NULL}} {
        dict set library_cells [get_full_name $library_cell] $library_cell
    } elseif {[llength [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]]] == 0} {
        incr physical
    } else {
        lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
say "[llength $cells] cells of [dict size $library_cells] library cells, $physical unconnected cells without\
    a Liberty view, [llength $unlinked] connected ones"
if {[llength $unlinked] > 0} {
    fail "cells without a Liberty view, for example [lrange $unlinked 0 4]"
}

# Refuse a function input that has no arc to its output
set arcless {}
dict for {name library_cell} $library_cells {
    if {[get_property $library_cell is_sequential]} {
        continue
    }
    set arcs {}
    foreach arc [get_timing_edges -of_objects $library_cell] {
        if {[regexp {(\S+) -> (\S+)$} [get_full_name $arc] -> from to]} {
            dict set arcs "$from $to" 1
        }
    }
    foreach library_pin [get_lib_pins -of_objects $library_cell] {
        set function [get_property $library_pin function]
        if {[get_property $library_pin direction] ne "output" || $function eq ""} {
            continue
        }
        set output [get_name $library_pin]
        foreach input [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
            if {![dict exists $arcs "$input $output"]} {
                lappend arcless "$name $input -> $output"
            }
        }
    }
}
say "library cells: [llength $arcless] function inputs without a timing arc"
if {[llength $arcless] > 0} {
    fail "inputs without a timing arc, for example [lrange $arcless 0 4]"
}

# Gather the SRAM read pins
set macro_pins {}
foreach cell $cells {
    if {[get_property $cell ref_name] in $macro_masters} {
        dict set macro_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "direction == output"]
    }
}
set sram_sources [concat {*}[dict values $macro_pins]]
set open_pins 0
foreach pin $sram_sources {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
        incr open_pins
    }
}
say "sources: [llength $sram_sources] read pins on [dict size $macro_pins] SRAM macros ($open_pins without a net)"
set macro_count 13
if {[dict size $macro_pins] != $macro_count} {
    fail "[dict size $macro_pins] SRAM macros found, expected $macro_count"
}
dict for {macro pins} $macro_pins {
    if {[llength $pins] == 0} {
        fail "$macro has no output pin"
    }
}

# Find each clamp's enable pin, the one that the enable nets reach
set clamps {}
foreach cell $cells {
    set name [get_full_name $cell]
    if {[regexp $clamp_pattern $name] && [string match *.bit_clamp $name]} {
        lappend clamps $cell
    }
}
# Synthesis names them after the clamp control's outputs where its buffer
# has been taken out, and the patched layout keeps release 1.0's names.
set enable_nets [get_nets -quiet {clamp_n* u_iso_control.clamp_n*}]
set enable_reach {}
if {[llength $enable_nets] > 0} {
    foreach name [names [get_fanout -from $enable_nets]] {
        dict set enable_reach $name 1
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
say "sources: [llength $clamp_enables] enable pins of [llength $clamps] clamp cells, from [llength $enable_nets] enable nets"
if {[llength $clamps] == 0 || [llength $enable_nets] == 0} {
    fail "no clamp cell or no clamp enable net found"
}

# Gather the scan flops' D and SI pins, the clock gate enables and the clock pins
set registers {}
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] in $macro_masters} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]] == 1} {
        lappend registers $cell
    } else {
        lappend plain [get_full_name $cell]
    }
}
set flop_pins [get_pins -of_objects $registers -filter "lib_pin_name == D || lib_pin_name == SI"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set gate_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"]
set endpoint_list [concat $flop_pins $gate_pins]
set endpoints {}
foreach name [names $endpoint_list] {
    dict set endpoints $name 1
}
set clock_pins {}
foreach name [names [get_pins -of_objects [concat $registers $gates] -filter "lib_pin_name == CLK"]] {
    dict set clock_pins $name 1
}
say "endpoints: [llength $flop_pins] D and SI pins of [llength $registers] scan flops, [llength $gate_pins] enables of [llength $gates] clock gates"
if {[llength $plain] > 0} {
    fail "[llength $plain] flops without a scan input, for example [lrange $plain 0 4]"
}
if {[llength $registers] == 0 || [llength $flop_pins] != 2 * [llength $registers] || [llength $gate_pins] != [llength $gates]} {
    fail "the endpoint pins do not match the flops and clock gates found"
}

# Gather the VDD_SW cells' outputs and the inputs outside the region
# The region is every cell that the power netlist puts on VDD_SW, from the
# list that scripts/supply_cells.py wrote; names don't tell, since buffers,
# hold cells and tree leaves in the fence are not named after the region.
# The always-on SRAMs' inputs and the output ports count among those inputs,
# so that a region value written into a macro or an unclamped region scan
# output shows too.
proc in_region {name} {
    global switched
    return [dict exists $switched [regsub {/[^/]*$} $name ""]]
}
if {$isolation eq "1"} {
    set switched {}
    if {$switched_list eq "" || ![file exists $switched_list]} {
        say "no list of VDD_SW cells ('$switched_list'), so nothing was proved"
        puts "capture-proof: FAIL"
        exit 1
    }
    set handle [open $switched_list]
    foreach name [split [string trim [read $handle]] \n] {
        dict set switched $name 0
    }
    close $handle
    set region_cells {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![get_property $cell is_hierarchical] && [dict exists $switched $name]} {
            lappend region_cells $cell
            dict set switched $name 1
        }
    }
    set unmatched [dict size [dict filter $switched value 0]]
    set unnamed 0
    foreach cell $region_cells {
        if {![regexp $region_pattern [get_full_name $cell]]} {
            incr unnamed
        }
    }
    say "region: [dict size $switched] cells on VDD_SW listed, [llength $region_cells] found in the netlist,\
        $unnamed of them not named after the region"
    if {$unmatched > 0} {
        fail "$unmatched cells of the VDD_SW list are not in the netlist"
    }
    set region_sources {}
    foreach pin [get_pins -quiet -of_objects $region_cells -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $pin] ne ""} {
            lappend region_sources $pin
        }
    }
    set outside_list [all_outputs]
    foreach pin $endpoint_list {
        if {![in_region [get_full_name $pin]]} {
            lappend outside_list $pin
        }
    }
    set sram_inputs {}
    foreach cell $cells {
        if {[get_property $cell ref_name] in $macro_masters && ![dict exists $switched [get_full_name $cell]]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                lappend outside_list $pin
                dict set sram_inputs [get_full_name $pin] 1
            }
        }
    }
    set outside_endpoints {}
    foreach name [names $outside_list] {
        dict set outside_endpoints $name 1
    }
    set outside_clock_pins {}
    foreach name [dict keys $clock_pins] {
        if {![in_region $name]} {
            dict set outside_clock_pins $name 1
        }
    }
    say "region: [llength $region_sources] output pins of [llength $region_cells] VDD_SW cells,\
        [dict size $outside_endpoints] endpoints, SRAM inputs and output ports and [dict size $outside_clock_pins] clock pins outside it"
    if {[llength $region_sources] == 0 || [dict size $outside_endpoints] == 0} {
        fail "no VDD_SW cell or no endpoint outside the region found"
    }
}

# Stop when a source or endpoint is missing, which leaves nothing to prove
if {[llength $failures] > 0} {
    finish
}

# List the endpoints that the timer reports paths to
proc path_endpoints {sources targets report} {
    report_checks -through $sources -to $targets -unconstrained -path_delay max \
        -group_path_count [expr {[llength $targets] + 1}] -endpoint_path_count 1 -format end > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+\S+} $line -> pin]} {
            lappend found $pin
        }
    }
    if {[llength $found] == 0 && ![regexp {No paths found\.} $text]} {
        return -code error "$report has neither paths nor the line that says none were found"
    }
    return $found
}

# Reach every source with scan_mode free
# Each macro's read data and the clamp enables must reach registers here, so
# that an empty result under the held inputs comes from the constants.
if {$damage eq ""} {
    dict for {macro pins} $macro_pins {
        if {[llength [members [names [get_fanout -from $pins -endpoints_only]] $endpoints]] == 0} {
            fail "the read data of $macro reaches no register even with scan_mode free"
        }
    }
    set free_paths [path_endpoints $sram_sources $endpoint_list $results/paths_free.rpt]
    set free_fanout [members [names [get_fanout -from $sram_sources -endpoints_only]] $endpoints]
    say "with scan_mode free: read data reaches [llength $free_paths] endpoints by timing paths, [llength $free_fanout] by fanout"
    if {[llength $free_paths] == 0 || [llength $free_paths] != [llength $free_fanout]} {
        fail "the timing paths and the fanout of the read data disagree with scan_mode free"
    }
    set free_clamp_paths [path_endpoints $clamp_enables $endpoint_list $results/clamp_paths_free.rpt]
    set enable_registers {}
    set enable_ports {}
    foreach name [names [get_fanin -to $clamp_enables -startpoints_only]] {
        if {[regexp {^(.*)/[^/]+$} $name -> register]} {
            lappend enable_registers $register
        } else {
            lappend enable_ports $name
        }
    }
    say "with scan_mode free: clamp enables reach [llength $free_clamp_paths] endpoints, and come from\
        [llength $enable_registers] registers ([lindex [lsort $enable_registers] 0] ...) and the ports [join [lsort $enable_ports] {, }]"
    if {[llength $free_clamp_paths] == 0} {
        fail "no timing path through the clamp enables with scan_mode free"
    }
    if {$isolation eq "1"} {
        set free_region [members [names [get_fanout -from $region_sources -endpoints_only]] $outside_endpoints]
        say "with scan_mode and pwr_sw_iso free: VDD_SW cells reach [llength $free_region] endpoints, SRAM inputs and output ports\
            outside the region"
        if {[llength $free_region] == 0} {
            fail "the VDD_SW cells reach nothing outside the region even with scan_mode and pwr_sw_iso free"
        }
    }
}

# Hold the test inputs
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis $isolation [get_ports pwr_sw_iso]
set scan_mode_value [pin_value [get_ports scan_mode]]
set scan_en_value [pin_value [get_ports scan_en]]
set isolation_value [pin_value [get_ports pwr_sw_iso]]
say "held: scan_mode $scan_mode_value, scan_en $scan_en_value, pwr_sw_iso $isolation_value"
if {$scan_mode_value ne "1" || $scan_en_value ne "0" || $isolation_value ne $isolation} {
    fail "the held inputs did not take"
}

# Prove every clamp enable constant, and open while pwr_sw_iso is 0
set clamp_values {0 0 1 0 X 0}
foreach pin $clamp_enables {
    dict incr clamp_values [pin_value $pin]
}
say "clamp enables under the held inputs: [dict get $clamp_values 1] at 1,\
    [dict get $clamp_values 0] at 0, [dict get $clamp_values X] unknown"
if {[dict get $clamp_values X] != 0 || [dict size $clamp_values] != 3} {
    fail "not every clamp enable is constant"
} elseif {$isolation eq "0" && [dict get $clamp_values 1] != [llength $clamp_enables]} {
    fail "not every clamp enable is the constant 1"
}

# Count what the constants alone stop
set constant_paths [path_endpoints $sram_sources $endpoint_list $results/paths_constants.rpt]
say "constant propagation alone: read data reaches [llength $constant_paths] endpoints"

# Gather the cells that the read data reaches
set reached_cells {}
set reached_inputs {}
foreach pin [get_fanout -from $sram_sources] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    dict set reached_cells $name $cell
    dict lappend reached_inputs $name [get_property $pin lib_pin_name]
}

# Cut every arc whose output the held inputs make independent of its input
# The timer disables an arc only where a constant fixes the cell's output, so a
# held input that clears one product term of an AO or OA cell leaves the other
# arcs of that term open. Synthesis merged the scan-mode gating into such
# read-mux cells. An arc is cut only where the cell's function, with the
# constants on its other pins and buffered copies of one signal taken as one,
# shows that the output ignores the input.
set expressions {}
set cuts {}
dict for {cell_name cell} $reached_cells {
    set library_cell [get_property $cell liberty_cell]
    if {[get_property $library_cell is_sequential]} {
        continue
    }
    set values [pin_values $cell]
    set pin_signals {}
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set pin_name [get_property $pin lib_pin_name]
        set net [get_nets -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin_name
            dict set pin_signals $pin_name [expr {$net eq "" ? [list "open:$pin_name" 0] : [net_signal $net]}]
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin_name
        }
    }
    foreach output $outputs {
        if {[dict get $values $output] ne "X"} {
            continue
        }
        set key "[get_full_name $library_cell]/$output"
        if {![dict exists $expressions $key]} {
            dict set expressions $key [function_expression [get_property [get_lib_pins $key] function] $inputs]
        }
        set expression [dict get $expressions $key]
        if {$expression eq ""} {
            continue
        }
        set used {}
        dict for {pin pin_signal} $pin_signals {
            if {[string match "*\$bit($pin)*" $expression]} {
                lappend used $pin $pin_signal
            }
        }
        foreach input [dict get $reached_inputs $cell_name] {
            if {[dict get $values $input] ne "X" || ![string match "*\$bit($input)*" $expression]} {
                continue
            }
            if {[output_ignores $expression $used $values [lindex [dict get $pin_signals $input] 0]]} {
                lappend cuts [list $cell_name $input $output]
            }
        }
    }
}

# Disable the arcs only now, because each one makes the timer propagate its constants again
set cut_keys {}
set handle [open $results/function_cuts.txt w]
foreach cut $cuts {
    lassign $cut cell_name input output
    set_disable_timing -from $input -to $output [dict get $reached_cells $cell_name]
    dict set cut_keys "$cell_name $input $output" 1
    puts $handle "$cell_name $input $output"
}
close $handle
say "cell functions: [llength $cuts] arcs cut under the held inputs, see $results/function_cuts.txt"

# Write a copy without one wrapper's scan-mode gating
# Every input that holds one constant in scan mode and another in functional
# mode, on a cell where that wrapper's read data stops, is tied to its
# functional value.
if {$damage ne ""} {
    set macro [lsearch -all -inline -glob [dict keys $macro_pins] $damage.*]
    if {[llength $macro] != 1} {
        say "$damage names [llength $macro] SRAM macros, expected 1"
        puts "capture-proof: FAIL"
        exit 1
    }
    set reached_pins [get_fanout -from [dict get $macro_pins $macro]]
    set reached {}
    foreach name [names $reached_pins] {
        dict set reached $name 1
    }

    # Find the cells where the read data stops
    set stops {}
    foreach pin $reached_pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_property $cell liberty_cell] is_sequential]} {
            continue
        }
        if {[llength [members [names [get_pins -of_objects $cell -filter "direction == output"]] $reached]] == 0} {
            dict set stops [get_full_name $cell] [list $cell [pin_values $cell]]
        }
    }

    # Compare their constants with those of functional mode
    set_case_analysis 0 [get_ports scan_mode]
    set ties {}
    dict for {cell_name stop} $stops {
        lassign $stop cell scan_values
        set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {get_property $pin lib_pin_name}]
        dict for {pin value} [pin_values $cell] {
            set scan_value [dict get $scan_values $pin]
            if {$pin in $inputs && $scan_value ne "X" && $value ne "X" && $value ne $scan_value} {
                lappend ties [list $cell_name $pin $value]
            }
        }
    }
    say "damage: $macro stops at [dict size $stops] cells, [llength $ties] gating inputs tied to their functional value"
    if {[llength $ties] == 0} {
        say "no scan-mode gating found for $macro"
        puts "capture-proof: FAIL"
        exit 1
    }

    # Edit the connections, from the end of the text back
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set edits {}
    foreach tie $ties {
        lassign $tie cell_name pin value
        set start [string first "\\$cell_name " $text]
        if {$start < 0} {
            set start [string first " $cell_name (" $text]
        }
        set end [string first ";" $text $start]
        if {$start < 0 || ![regexp -indices "\\.$pin\\(\[^()\]*\\)" [string range $text $start $end] span]} {
            say "$cell_name/$pin not found in $netlist"
            puts "capture-proof: FAIL"
            exit 1
        }
        lappend edits [list [expr {$start + [lindex $span 0]}] [expr {$start + [lindex $span 1]}] ".$pin\(1'b$value\)"]
    }
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last replacement
        set text [string replace $text $first $last $replacement]
    }
    set copy $results/damaged.v
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    foreach tie [lrange $ties 0 4] {
        say "damage: [lindex $tie 0]/[lindex $tie 1] tied to [lindex $tie 2]"
    }
    say "damage: copy written to $copy"
    exit 0
}

# Refuse an edge that neither a constant nor a cell cut disabled
report_disabled_edges > $results/disabled_edges.rpt
set reasons {}
set handle [open $results/disabled_edges.rpt]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set reason [lindex [regexp -inline {\m(constant|constraint|cond_default|loop|bidirect|sequential)\M} $line] 1]
    if {$reason eq ""} {
        fail "unread line in the disabled edges: $line"
        continue
    }
    if {$reason eq "constraint" && ![dict exists $cut_keys [join [lrange [regexp -all -inline {\S+} $line] 0 2] " "]]} {
        set reason "constraint not cut here"
    }
    dict incr reasons $reason
}
close $handle
say "disabled edges: [join [lmap {reason count} $reasons {format "%d %s" $count $reason}] {, }]"
dict for {reason count} $reasons {
    if {$reason ni {constant constraint}} {
        fail "$count edges disabled for '$reason', so the result can't be decided"
    }
}

# Prove that the read data reaches no endpoint
set sram_paths [path_endpoints $sram_sources $endpoint_list $results/paths_held.rpt]
set sram_reach [names [get_fanout -from $sram_sources -endpoints_only]]
set sram_fanout [members $sram_reach $endpoints]
set sram_clocks [members $sram_reach $clock_pins]
say "held: read data reaches [llength $sram_paths] endpoints by timing paths, [llength $sram_fanout] by fanout,\
    and [llength $sram_clocks] clock pins"
if {[llength $sram_paths] != [llength $sram_fanout]} {
    fail "the timing paths and the fanout disagree on the endpoints reached"
}
if {[llength $sram_clocks] > 0} {
    fail "read data reaches the clock pins of [llength $sram_clocks] flops or clock gates, for example [lindex $sram_clocks 0]"
}
if {[llength $sram_paths] + [llength $sram_fanout] > 0} {
    dict for {macro pins} $macro_pins {
        set reached [members [names [get_fanout -from $pins -endpoints_only]] $endpoints]
        if {[llength $reached] > 0} {
            say "  $macro reaches [llength $reached] endpoints, for example [lindex $reached 0]"
        }
    }
    fail "[llength [lsort -unique [concat $sram_paths $sram_fanout]]] scan flop or clock gate inputs\
        reached from SRAM read data, see $results/paths_held.rpt"
}

# Prove that no path runs through a clamp enable
set clamp_paths [path_endpoints $clamp_enables $endpoint_list $results/clamp_paths_held.rpt]
set clamp_reach [names [get_fanout -from $clamp_enables -endpoints_only]]
set clamp_fanout [concat [members $clamp_reach $endpoints] [members $clamp_reach $clock_pins]]
say "held: clamp enables reach [llength $clamp_paths] endpoints by timing paths,\
    [llength $clamp_fanout] endpoints and clock pins by fanout"
if {[llength $clamp_paths] + [llength $clamp_fanout] > 0} {
    fail "clamp enables reach [llength [lsort -unique [concat $clamp_paths $clamp_fanout]]] endpoints\
        or clock pins, see $results/clamp_paths_held.rpt"
}

# Prove that no VDD_SW cell reaches an input outside the region
if {$isolation eq "1"} {
    set region_paths [path_endpoints $region_sources $outside_list $results/region_paths_held.rpt]
    set region_reach [names [get_fanout -from $region_sources -endpoints_only]]
    set region_fanout [members $region_reach $outside_endpoints]
    set region_clocks [members $region_reach $outside_clock_pins]
    say "held: VDD_SW cells reach [llength $region_paths] endpoints, SRAM inputs and output ports outside the region by timing paths,\
        [llength $region_fanout] by fanout, and [llength $region_clocks] clock pins"
    if {[llength $region_paths] != [llength $region_fanout]} {
        fail "the timing paths and the fanout disagree on the endpoints reached from VDD_SW cells"
    }
    set reached [lsort -unique [concat $region_paths $region_fanout $region_clocks]]
    if {[llength $reached] > 0} {
        set kinds {D 0 SI 0 ENA 0 CLK 0 SRAM 0 port 0}
        set examples {}
        foreach name $reached {
            if {[dict exists $sram_inputs $name]} {
                set kind SRAM
            } elseif {![regexp {/([A-Z]+)$} $name -> kind]} {
                set kind port
            }
            dict incr kinds $kind
            if {[dict get $kinds $kind] == 1} {
                lappend examples $name
            }
        }
        foreach name $examples {
            say "  reached from VDD_SW cells: $name"
        }
        fail "[llength $reached] inputs outside the region reached from VDD_SW cells ([dict get $kinds D] D,\
            [dict get $kinds SI] SI, [dict get $kinds ENA] clock gate enable, [dict get $kinds CLK] clock and\
            [dict get $kinds SRAM] SRAM input pins, [dict get $kinds port] output ports), see $results/region_paths_held.rpt"
    }
}

# State what was proved
if {[llength $failures] == 0} {
    say "proved: no read pin of the [dict size $macro_pins] SRAM macros reaches a D or SI pin of\
        [llength $registers] scan flops or a clock gate enable"
    if {$isolation eq "0"} {
        say "proved: all [llength $clamp_enables] clamp enables are 1, so no clamp output depends on the isolation state"
    } else {
        say "proved: all [llength $clamp_enables] clamp enables are constant, and no output of the [llength $region_cells]\
            VDD_SW cells reaches a D, SI, clock, clock gate enable or SRAM input pin or an output port outside the region"
    }
}

finish
