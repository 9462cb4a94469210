# Port drive, load and budgets

# Drive every input, clocks included, and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count each budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Scan shift: every port at 40% of the shift clock
# pclk is a plain input here, since the clock mux passes clk.
if {$apb_period eq ""} {
  set shift_budget [expr {0.4 * $core_period}]
  set shift_inputs [all_inputs -no_clocks]
  set_input_delay {*}$core_edge -max $shift_budget $shift_inputs
  set_input_delay {*}$core_edge -min 0 $shift_inputs
  set_output_delay {*}$core_edge -max $shift_budget [all_outputs]
  set_output_delay {*}$core_edge -min 0 [all_outputs]
  return
}

# Engine ports
set engine_inputs [get_ports -filter "direction == input" eng*]
set engine_outputs [get_ports -filter "direction == output" eng*]
set_input_delay {*}$core_edge -max 364 $engine_inputs
set_input_delay {*}$core_edge -min 0 $engine_inputs
set_output_delay {*}$core_edge -max 364 $engine_outputs
set_output_delay {*}$core_edge -min 0 $engine_outputs

# CTU commands
set_input_delay {*}$core_edge -max 409 [get_ports {ctu_valid ctu_cmd*}]
set_input_delay {*}$core_edge -min 0 [get_ports {ctu_valid ctu_cmd*}]
set_output_delay {*}$core_edge -max 409 [get_ports ctu_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ctu_ready]

# Reconstruction input
set wb_inputs [get_ports -filter "direction == input" wb_*]
set_input_delay {*}$core_edge -max 455 $wb_inputs
set_input_delay {*}$core_edge -min 0 $wb_inputs
set_output_delay {*}$core_edge -max 455 [get_ports wb_ready]
set_output_delay {*}$core_edge -min 0 [get_ports wb_ready]

# APB, against pclk
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Power status and scan ports, at 40% of the core period
set other_budget [expr {0.4 * $core_period}]
set other_inputs [get_ports {scan_en scan_mode scan_in*}]
set other_outputs [get_ports {pwr_sw_idle scan_out*}]
set_input_delay {*}$core_edge -max $other_budget $other_inputs
set_input_delay {*}$core_edge -min 0 $other_inputs
set_output_delay {*}$core_edge -max $other_budget $other_outputs
set_output_delay {*}$core_edge -min 0 $other_outputs
