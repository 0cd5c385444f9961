# ============================================================================
# eco_route.tcl   Time bound on the ECO's detailed route
# ============================================================================
# The router can circle for half an hour on a few markers at the partition's
# corner. It stops after 40 minutes with the markers left, which the
# routed-level check then reports. On an idle machine the top's ECO has
# converged in about 14 minutes, and in 19 beside other runs, so the bound
# is set well above both.
set ECO_ROUTE_OPTIONS {-droute_time_limit 2400}
