# Layout figures: SLVT share and utilization

source flow/settings.tcl
set layout_file $::env(CHECK_LAYOUT)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "layout-figures: failed: $message"
}

# Read the layout
if {![file exists $layout_file]} {
    puts "layout-figures: $layout_file is missing"
    puts "layout-figures: FAIL"
    exit 1
}
puts "layout-figures: reading $layout_file"
if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
} else {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "layout-figures: no block in $layout_file"
    puts "layout-figures: FAIL"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Sort the instances
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cell_count 0
set slvt_count 0
set macro_count 0
set tap_count 0
set skipped_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] in $physical_types} {
        incr skipped_count
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
puts [format "layout-figures: %d standard cells, %d macros, %d taps, %d fillers and end caps left out" \
    $cell_count $macro_count $tap_count $skipped_count]
if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
}
if {$macro_count != 13} {
    fail "$macro_count macros, expected 13"
}

# Hold the SLVT share to its limit
set slvt_limit 28.0
if {$cell_count == 0} {
    fail "no standard cell in the layout"
} else {
    set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
    puts [format "layout-figures: SLVT share %.2f%% (%d of %d standard cells), limit %.0f%%" \
        $slvt_share $slvt_count $cell_count $slvt_limit]
    if {$slvt_share > $slvt_limit} {
        fail [format "SLVT share %.2f%% is over %.0f%%" $slvt_share $slvt_limit]
    }
}

# Report utilization against the floorplan target
# The bounds only catch a broken layout. Below the macros' own share cells are
# missing, and above the share at which the free core would be filled to the
# global placement density the outline can no longer be the floorplan's.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "the core has no area"
} else {
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set macro_share [expr {100.0 * $macro_area / $core_area}]
    set highest [expr {100.0 * ($macro_area + $place_density * ($core_area - $macro_area)) / $core_area}]
    puts [format "layout-figures: core %.1f x %.1f um, %.1f um2" \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
    puts [format "layout-figures: cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
    puts [format "layout-figures: utilization %.1f%%, target %.0f%% at the floorplan (%+.1f points), bounds %.1f%% to %.1f%%" \
        $utilization [expr {100.0 * $target_utilization}] [expr {$utilization - 100.0 * $target_utilization}] \
        $macro_share $highest]
    if {$utilization <= $macro_share || $utilization > $highest} {
        fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" $utilization $macro_share $highest]
    }
}

if {[llength $failures] > 0} {
    puts "layout-figures: FAIL"
    exit 1
}
puts "layout-figures: PASS"
