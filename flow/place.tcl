# Placement stage

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/supply.tcl
set stage_start [clock seconds]
set_thread_count $thread_count

# Read the floorplan
read_db $results_dir/floorplan.odb
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally with the netlist left as it is, so that every cell keeps its side of the fence
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
set global_done [clock seconds]

# Stitch the chains
source $flow_dir/scan_stitch.tcl

# Buffer the ports, then repair slew and load with the clamps kept as they are
set known_names [dict create]
foreach inst [$block getInsts] {
    dict set known_names [$inst getName] 1
}
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set clamps {}
foreach inst [$block getInsts] {
    if {[regexp $clamp_pattern [$inst getName]]} {
        lappend clamps [$inst getName]
    }
}
set_dont_touch $clamps
repair_design
join_region_cells $known_names
connect_supplies

# Legalize
detailed_placement
check_placement
foreach net [list $always_on_net $switched_net $ground_net] {
    check_power_grid -net $net
}
report_design_area

# Save the placement
write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v
puts "Placement stage took [expr {[clock seconds] - $stage_start}] s, global placement [expr {$global_done - $stage_start}] s"
