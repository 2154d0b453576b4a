# Power intent with the last tile left out of the fabric domain
upf_version 2.1
set_design_top fic_top

# supply ports and nets
create_supply_port VDD_AON
create_supply_port VDD_FAB
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_FAB
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_FAB -ports VDD_FAB
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_FAB -function {power VDD_FAB} -function {ground VSS}

# domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_FAB -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6} \
    -supply {primary SS_FAB}

# supply states
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_FAB -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {ON 0.0}

create_pst PST_REGION -supplies {VDD_AON VDD_FAB VSS}
add_pst_state RUN -pst PST_REGION -state {ON ON ON}
add_pst_state FABRIC_OFF -pst PST_REGION -state {ON OFF ON}

# The clamps are AND cells of the top's netlist (fic_clamp, instances u_clamp_*)
# in PD_AON, enabled by the clamp register of power control. They are logic,
# not isolation cells, so the fabric's outputs take no inserted isolation.
set_isolation ISO_FAB_OUT -domain PD_FAB -applies_to outputs -no_isolation

# Both rails are at 0.7 V.
set_level_shifter LS_FAB -domain PD_FAB -applies_to both -no_shift
