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

# Add the spare gates where a layout's settings ask for them
if {$spare_script ne ""} {
    source $spare_script
}

# Keep flops and clock gates on RVT, and hold SLVT back for the last repair
# The registers that launch into the SRAMs must keep their clock-to-output
# for hold at the macro inputs, and the clock lead assumes RVT flops.
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells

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

# Repair setup on RVT and LVT
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
join_region_cells $known_names
connect_supplies

# Legalize, then repair the paths that legalizing moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
puts [format "Placement: worst slack %.1f ps on RVT and LVT" [sta::worst_slack -max]]

# Let SLVT take only what RVT and LVT left failing
if {[sta::worst_slack -max] < 0} {
    unset_dont_use $slvt_cells
    set_dont_use $dont_use_cells
    set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin $setup_margin
    puts [format "Placement: worst slack %.1f ps with SLVT" [sta::worst_slack -max]]
}
join_region_cells $known_names
connect_supplies

# Count the SLVT share of the standard cells
set slvt_limit 28.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set slvt_share [expr {100.0 * $slvt_count / max($cell_count, 1)}]
puts [format "Placement: %d cells, %d SLVT (%.1f%%, limit %.0f%%)" $cell_count $slvt_count $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
    error "placement: SLVT share [format %.1f $slvt_share]% is over $slvt_limit%"
}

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
