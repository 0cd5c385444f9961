# ============================================================================
# config_routed.tcl   Level settings after placement
# ============================================================================
source flow/config_$::env(FLOW_LEVEL).tcl

# From the tree on, the top reads the views of the routed partition, which
# carry its clock tree, in place of those of its placement.
if {[llength $BLOCK_VIEWS]} {
  set BLOCK_VIEWS [list $::env(FLOW_BUILD)/rob_upper/handoff/rob_upper]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Skew bound in ps, well inside the 30 ps that port registers may lie from
# the mean. Margins in ps are kept for the routing to come.
set CTS_MAX_SKEW       25
set CTS_SETUP_MARGIN   10
set CTS_HOLD_MARGIN    10
set MACRO_CLOCK_BUFFER BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to detailed
# routing, the worst setup slack in ps with which detailed routing is still
# worth its time, and the hold margin in ps of the last repair. The floor is
# 6% of the period: the top's misses of that size lie on a few load queue
# registers whose logic routing does not change.
set ROUTE_ADJUSTMENTS {}
set ROUTE_SETUP_FLOOR  -50
set ROUTE_HOLD_MARGIN  5

# Room in um between a pin layer's straps and the die's edge beside a pin
set PIN_CLEARANCE      0.6

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Slack in ps that the ECO on the routed database aims at, setup at the slow
# corner and hold at both. A routed level that meets them is left as it is.
# Hold has no margin here, and is repaired only where it misses. At the top,
# routing the ECO's nets again moved the worst setup slack by up to 5 ps, so
# the top's repair aims 5 ps above zero. The partition's views carry its
# register files' own derate (flow/derate_liberty.py), so no margin stands in
# for it.
set ECO_SETUP_MARGIN   [expr {$level eq "shehnai_rob" ? 5 : 0}]
set ECO_HOLD_MARGIN    0
