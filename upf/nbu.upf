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
# the RTL already holds, so this strategy describes them and adds no cells.
# clamp_n is low while the region is isolated, and the clamps then give 0.
set_isolation iso_region_out -domain PD_SW -applies_to outputs \
  -clamp_value 0 -isolation_signal clamp_n -isolation_sense low \
  -location parent -isolation_power_net VDD -isolation_ground_net VSS
map_isolation_cell iso_region_out -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}

# Supply states at the sign-off corner
add_port_state VDD -state {ON 0.63}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# Power states of the three modes
create_pst nbu_modes -supplies {VDD VDD_SW VSS}
add_pst_state func -pst nbu_modes -state {ON ON GND}
add_pst_state func_swoff -pst nbu_modes -state {ON OFF GND}
add_pst_state shift -pst nbu_modes -state {ON ON GND}
