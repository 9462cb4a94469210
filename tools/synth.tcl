# Synthesis of nbu_top

# Arguments: output folder, thread count, RTL files
set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the SS libraries, RVT first so that its units and flops lead
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells that the scan swap, the router or the threshold plan can't take
# Every flop must be a DFFHQN, whose scan twin is SDFH. The fractional-drive
# cells are barred as the kit's own flow bars them. Flops and clock gates stay
# on RVT, so that only logic takes LVT, and SLVT is left to the resizer.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_ASAP7_75t_L ICG*_ASAP7_75t_L
}

# Keep registers by name for the RTL check
set_reset_inputs {rst_n presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the module paths in cell names for the floorplan queries
# Wrappers of a few cells are flattened, so their cells keep the names that
# the constraints give them (u_pclk_mux.u_mux).
set_keep_hierarchy -all -across -min_size 40

# Infer clock gates below the instantiated root gates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Read the design and the functional constraints
read_rtl -top nbu_top $rtl_files
read_sdc -read_dir /opt/signoff constraints/nbu_func.sdc

# Keep the clamps and the root gates
# The clamps of the region's scan outputs see a constant 0 until the chains
# are stitched, and a root gate's enable may fold to a constant.
set clamp_cells [get_cells -hierarchical *bit_clamp]
set root_gates [get_cells -hierarchical *u_icg]
puts "synth: keeping [llength $clamp_cells] clamp cells and [llength $root_gates] root clock gates"
set_dont_touch $clamp_cells
set_dont_touch $root_gates

# Build, with the stages that guide the equivalence check
puts "synth: building with $threads threads"
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# Write the netlist and the reference for the equivalence check
write_netlist -flat -paths $out_dir/nbu_top.v
write_reference $out_dir/nbu_top.ref.v
write_register_record -flat $out_dir/registers.tsv

# Report results, timing and cells
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_check_types > $out_dir/design_rules.rpt
report_self_check > $out_dir/self_check.rpt

# Count instances by kind and threshold flavour
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts total
  if {[string match fakeram* $ref]} {
    dict incr counts macros
    continue
  }
  if {[string match DFF* $ref]} {
    dict incr counts flops
  }
  if {[string match ICG* $ref]} {
    dict incr counts clock_gates
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-12s %8s %7s" kind count share]
foreach {key label} {total total flops flops clock_gates clock_gates macros macros R RVT L LVT SL SLVT} {
  set value [dict get $counts $key]
  set share [expr {$key in {R L SL} ? [format "%6.1f%%" [expr {100.0 * $value / max($cells, 1)}]] : ""}]
  puts $report [format "%-12s %8d %7s" $label $value $share]
}
puts $report [format "%-12s %8.1f ps" worst_slack [worst_slack -max]]
close $report
puts "synth: [dict get $counts total] instances, [dict get $counts flops] flops, worst slack [format %.1f [worst_slack -max]] ps"
