# Floorplan stage

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the netlist
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the area with scan flops in place of plain ones
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp $scan_flop_pattern [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "Measured area: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]

# Size the core
set site NULL
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set row_count [expr {2 * round($core_height / (2 * $row_height))}]
set site_count [expr {round($row_count * $row_height * $aspect_ratio / $site_width)}]
puts [format "Outline at %.0f%%: %d rows, %d sites" [expr {100 * $target_utilization}] $row_count $site_count]

# Take the outline fixed at RTL freeze
set row_count $core_rows
set site_count $core_sites
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]

# Keep the die at the same aspect as the core
set margin_y [expr {$core_margin_rows * $row_height}]
set margin_x [expr {round($margin_y * $aspect_ratio / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $row_count $site_count $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_script

# Place macros, fence and keep-outs
source $flow_dir/macros.tcl
source $flow_dir/region.tcl

# Swap in scan flops
source $flow_dir/scan_swap.tcl

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $flow_dir/supply.tcl
connect_supplies
source $flow_dir/pdn.tcl

# Place pins, with a layout's own script where its settings name one
source [expr {$pin_script ne "" ? $pin_script : "$flow_dir/pins.tcl"}]

# Check the grid
foreach net [list $always_on_net $switched_net $ground_net] {
    check_power_grid -net $net -floorplanning
}

report_design_area

# Save the floorplan
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
puts "Floorplan stage took [expr {[clock seconds] - $stage_start}] s"
