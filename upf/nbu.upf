# Lepidolite-NBU power intent

upf_version 2.1
set_scope /

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Always-on domain and the switched region
create_power_domain PD_TOP -include_scope
create_power_domain PD_SW -elements {u_region}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Clamp the region's outputs in the parent
# The clamps are the AND cells of the u_clamp_* instances in nbu_top, which
# the RTL already holds, so these strategies describe them and add no cells.
# Each clamp instance has its own enable bit of clamp_n, low while the region
# is isolated, and the clamps then give 0. The engine bits are split by
# engine because the four engines' outputs use bits 0 to 3.
set_isolation iso_engines -domain PD_SW \
  -elements {u_region/req_ready u_region/rsp_valid u_region/rsp_kind u_region/rsp_id u_region/rsp_data} \
  -clamp_value 0 -isolation_signal {clamp_n[0] clamp_n[1] clamp_n[2] clamp_n[3]} -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_candidates -domain PD_SW \
  -elements {u_region/open_valid u_region/open_phase u_region/open_row u_region/open_id u_region/open_cand} \
  -clamp_value 0 -isolation_signal clamp_n[4] -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_verdict_take -domain PD_SW -elements {u_region/verdict_take} \
  -clamp_value 0 -isolation_signal clamp_n[5] -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_releases -domain PD_SW -elements {u_region/release_valid u_region/release_phase} \
  -clamp_value 0 -isolation_signal clamp_n[6] -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_status -domain PD_SW -elements {u_region/port_busy u_region/word_sent u_region/error_sent} \
  -clamp_value 0 -isolation_signal clamp_n[7] -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_bist -domain PD_SW -elements {u_region/bist_fail} \
  -clamp_value 0 -isolation_signal clamp_n[8] -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
set_isolation iso_scan -domain PD_SW -elements {u_region/scan_chain_out} \
  -clamp_value 0 -isolation_signal clamp_n[9] -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
map_isolation_cell {iso_engines iso_candidates iso_verdict_take iso_releases iso_status iso_bist iso_scan} \
  -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}

# Supply states at the sign-off corner
add_port_state VDD -state {ON 0.63}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# Power states of the three modes
create_pst nbu_modes -supplies {VDD VDD_SW VSS}
add_pst_state func -pst nbu_modes -state {ON ON GND}
add_pst_state func_swoff -pst nbu_modes -state {ON OFF GND}
add_pst_state shift -pst nbu_modes -state {ON ON GND}
