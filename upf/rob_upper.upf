# ---------------------------------------------------------------------------
# rob_upper.upf   Supplies of the partition on its own
# ---------------------------------------------------------------------------
upf_version 2.1

# ---------------------------------------------------------------------------
# Domain and supplies
# ---------------------------------------------------------------------------
# The whole partition is one domain on VDD_SW. Its clamps and the switching
# of VDD_SW belong to the top (shehnai_rob.upf, domain PD_SW).
create_power_domain PD_SW -include_scope

create_supply_port VDD_SW
create_supply_port VSS
create_supply_net  VDD_SW
create_supply_net  VSS
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# ---------------------------------------------------------------------------
# Supply states
# ---------------------------------------------------------------------------
add_port_state VDD_SW -state {ON  0.63 0.70 0.77} -state {OFF off}
add_port_state VSS    -state {GND 0.00}
