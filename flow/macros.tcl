# Macro placement

# Find the macros by master and hierarchy
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

set group0_banks [find_macros fakeram7_64x256 $group0_pattern]
set group1_banks [find_macros fakeram7_64x256 $region_pattern]
set left_store [find_macros fakeram7_64x256 $left_store_pattern]
set sample_memories [find_macros fakeram_256x128 $linestore_pattern]
set vector_memories [find_macros fakeram_256x64 $linestore_pattern]

# Stop on a missing or stray macro
set expected [dict create group0_banks 2 group1_banks 2 left_store 1 sample_memories 4 vector_memories 4]
dict for {name count} $expected {
    if {[llength [set $name]] != $count} {
        error "floorplan: found [llength [set $name]] macros for $name, expected $count"
    }
}
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
if {$block_count != 13} {
    error "floorplan: the netlist has $block_count macros, expected 13"
}

# Read macro sizes
proc master_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size [lindex $group0_banks 0]] bank_width bank_height
lassign [master_size [lindex $sample_memories 0]] sample_width sample_height

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Split the leftover width between the two port zones
set band_width [expr {2 * $bank_width + $bank_channel + 4 * $sample_width + 2 * $linestore_channel \
    + $fence_gap + $east_strip}]
set port_zone [expr {($core_x1 - $core_x0 - $band_width) / 2.0}]
puts [format "Macro band %.2f um, port zones %.2f um each" $band_width $port_zone]
if {$port_zone < $min_port_zone} {
    error "floorplan: port zones of [format %.2f $port_zone] um are under $min_port_zone um"
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Place one macro and return its box in microns
proc put_macro {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep every macro on the pitch of its M4 pins
# Stacked macros stand a few tracks apart, under one row height so that no
# row fits between them. Abutted, the wire to a pin at the corner of the
# upper macro broke M4 spacing to the lower one's obstruction.
set pin_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]

# Left store in the south-west corner, pins east towards the stager and writeback
set x [snap_up [expr {$core_x0 + $port_zone}] $site_width]
set y [snap_up $core_y0 $pin_pitch]
set left_store_box [put_macro $left_store $x $y MY]

# Group 0 pair stacked on the left store, pins west towards ports 0 to 3
set y [snap_up [expr {[lindex $left_store_box 3] + $macro_stack_gap}] $pin_pitch]
set group0_boxes {}
foreach bank $group0_banks {
    set box [put_macro $bank $x $y R0]
    lappend group0_boxes $box
    set y [snap_up [expr {[lindex $box 3] + $macro_stack_gap}] $pin_pitch]
}

# Line store columns, each 256x128 above its 256x64, in two facing pairs
set x [snap_up [expr {[lindex $left_store_box 2] + $bank_channel}] $site_width]
set north_y [snap_down [expr {$core_y1 - $sample_height}] $pin_pitch]
set south_y [snap_up $core_y0 $pin_pitch]
set column_boxes {}
foreach sample $sample_memories vector $vector_memories column {0 1 2 3} {
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    lappend column_boxes [put_macro $sample $x $north_y $orientation]
    put_macro $vector $x $south_y $orientation
    set x [expr {$x + $sample_width}]
    if {$column % 2 == 0} {
        set x [snap_up [expr {$x + $linestore_channel}] $site_width]
    }
}
set linestore_east [lindex [lindex $column_boxes end] 2]

# Group 1 pair at mid-height inside the fence, mirrored so its pins face ports 4 to 7
set fence_x0 [snap_up [expr {$linestore_east + $fence_gap}] $site_width]
set fence_x1 [snap_down [expr {$core_x1 - $east_strip}] $site_width]
set y [snap_down [expr {($core_y0 + $core_y1) / 2.0 - $bank_height}] $pin_pitch]
set group1_boxes {}
foreach bank $group1_banks {
    set box [put_macro $bank $fence_x0 $y MY]
    lappend group1_boxes $box
    set y [snap_up [expr {[lindex $box 3] + $macro_stack_gap}] $pin_pitch]
}

# Keep the pin channel of every bank free for its wiring
proc add_soft_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}
foreach box [concat [list $left_store_box] $group0_boxes $group1_boxes] inst [concat $left_store $group0_banks $group1_banks] {
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
        add_soft_blockage $x1 $y0 [expr {$x1 + $bank_channel}] $y1
    } else {
        add_soft_blockage [expr {$x0 - $bank_channel}] $y0 $x0 $y1
    }
}

foreach inst [concat $left_store $group0_banks $sample_memories $vector_memories $group1_banks] {
    puts "Placed [$inst getName] ([[$inst getMaster] getName]) [$inst getOrient]"
}
