# ---------------------------------------------------------------------------
# shehnai_rob.upf   Power domains, supplies and clamps of the block
# ---------------------------------------------------------------------------
upf_version 2.1

# ---------------------------------------------------------------------------
# Domains
# ---------------------------------------------------------------------------
create_power_domain PD_AON -include_scope
create_power_domain PD_SW  -elements {u_upper}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# VDD_SW is switched outside the block by the chip's power controller, which
# cuts it only after pwr_sw_ack rises and raises pwr_sw_req low again only
# once the rail is stable. The block therefore has no switch of its own, and
# VDD_SW enters as a supply port like VDD.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net  VDD
create_supply_net  VDD_SW
create_supply_net  VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_SW  -primary_power_net VDD_SW -primary_ground_net VSS

# ---------------------------------------------------------------------------
# Supply states
# ---------------------------------------------------------------------------
# Voltages are the slow, typical and fast corners' supplies.
add_port_state VDD    -state {ON  0.63 0.70 0.77}
add_port_state VDD_SW -state {ON  0.63 0.70 0.77} -state {OFF off}
add_port_state VSS    -state {GND 0.00}

create_pst shehnai_rob_pst -supplies         {VDD VDD_SW VSS}
add_pst_state full_window  -pst shehnai_rob_pst -state {ON  ON  GND}
add_pst_state half_window  -pst shehnai_rob_pst -state {ON  OFF GND}

# ---------------------------------------------------------------------------
# Clamps
# ---------------------------------------------------------------------------
# The clamps are the RTL's own AND cells (iso_clamp instances u_iso and
# u_clamp_scan) in the always-on domain, so no isolation cell is inserted.
# Each reads 0 while its enable is low, and is powered by VDD. The
# functional outputs' enable is clamp_open, which the core reset closes at
# once beside iso_open. The scan outputs' enable is scan_clamp_open, which
# test_mode also opens so that the partition's chains shift.
set_isolation ISO_SW -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal clamp_open -isolation_sense low -location parent
use_interface_cell ISO_SW_AND -domain PD_SW -strategy ISO_SW \
    -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation ISO_SW_SCAN -domain PD_SW -elements {u_upper/scan_out} -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal scan_clamp_open -isolation_sense low -location parent
use_interface_cell ISO_SW_SCAN_AND -domain PD_SW -strategy ISO_SW_SCAN \
    -lib_cells {AND2x2_ASAP7_75t_R}

# Both rails run at the same voltage whenever VDD_SW is on.
set_level_shifter LS_NONE -domain PD_SW -applies_to both -no_shift
