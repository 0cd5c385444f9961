# ============================================================================
# views.tcl   Routed level's views, one corner or mode a session
# ============================================================================
# The kit and block views are read here rather than by setup.tcl, which
# takes a block's slow Liberty in every session: each view must see its own
# corner alone.
set level    $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set views    $::env(VIEW_DIR)
source $::env(FLOW_CONFIG)
file mkdir $views

# ----------------------------------------------------------------------------
# Views of one corner and the routed level
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $MACRO_MASTERS {
  read_lef $platform/lef/$macro.lef
}
foreach block $BLOCK_VIEWS {
  read_lef $block.lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
foreach block $BLOCK_VIEWS {
  read_liberty ${block}_$corner.lib
}
read_def $::env(FLOW_IN)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The port budgets are read again on the built tree, so that they count from
# the registers' mean clock arrival, as the level was routed.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc $views/${level}_$::env(VIEW_MODE).sdc
  exit 0
}

report_clock_latency
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $views/${level}_$corner.lib

# ----------------------------------------------------------------------------
# Physical view and parasitics
# ----------------------------------------------------------------------------
# Every layer in use is blocked over the whole level, so the level above
# routes around it and reaches it by its pins alone. One extraction serves
# every corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_spef $views/$level.spef
}
