# DOMAINS
create_power_domain PD_AON -elements {.}
create_power_domain PD_TILE -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# SUPPLIES
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_AON -domain PD_AON
create_supply_net VDD_SW -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_SW -domain PD_TILE -reuse
create_supply_net VSS -domain PD_TILE -reuse
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_SW -primary_ground_net VSS

# POWER STATES
# The board removes VDD_SW in the module's low-power state, so the die has no power switch.
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst sdm_cluster_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state ON -pst sdm_cluster_pst -state {ON ON GND}
add_pst_state LOWPOWER -pst sdm_cluster_pst -state {ON OFF GND}

# ISOLATION
# The clamps are AND2 cells instantiated in the RTL (sdm_clamp) and placed on VDD_AON next to each tile. A low
# clamp_enable isolates.
set_isolation iso_tile_outputs -domain PD_TILE -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -isolation_signal clamp_enable -isolation_sense low -location parent
use_interface_cell iso_tile_outputs_cells -strategy iso_tile_outputs -domain PD_TILE \
    -lib_cells {AND2x2_ASAP7_75t_R}
