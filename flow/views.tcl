# ============================================================================
# views.tcl   Routed partition's views, one corner a session
# ============================================================================
source flow/setup.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The port budgets are read again on the built tree, so that they count from
# the registers' mean clock arrival, as the partition was routed.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name rob_upper_$corner -cell_name rob_upper \
  $views/rob_upper_$corner.lib

# ----------------------------------------------------------------------------
# Physical view and parasitics
# ----------------------------------------------------------------------------
# Every layer in use is blocked over the whole partition, so the top routes
# around it and reaches it by its pins alone. One extraction serves every
# corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rob_upper.lef
  write_spef $views/rob_upper.spef
}
