# ============================================================================
# eco_repair.tcl   Price of area in the ECO's setup repair
# ============================================================================
# At the default price the repair stops short of a near miss once a step
# costs more area than it gains period (RSZ-9933): on SR36 it left the SQ
# free counter at -2.2 ps of its 5 ps margin with 27.7% of the cells' area
# still free. The ECO touches a few dozen endpoints, so area is cheap here.
set_opt_config -area_per_period 20
