# ============================================================================
# eco_route.tcl   Time bound on the ECO's detailed route
# ============================================================================
# The router can circle for half an hour on a few markers at the partition's
# corner. It stops after 20 minutes with the markers left, which the next
# ECO pass takes up as nets to route again.
set ECO_ROUTE_OPTIONS {-droute_time_limit 1200}
