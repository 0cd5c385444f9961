# ============================================================================
# abstract.tcl   Partition views for the top, one corner a session
# ============================================================================
source flow/setup.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The placed partition has ideal clocks, so the view carries no clock tree
# latency yet.
estimate_parasitics -placement
write_timing_model -library_name rob_upper_$corner -cell_name rob_upper \
  $views/rob_upper_$corner.lib

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------
# Every layer in use is blocked over the whole partition, so the top routes
# around it on M1 to M7 and reaches it by its pins alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rob_upper.lef
}
