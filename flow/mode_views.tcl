# ============================================================================
# mode_views.tcl   Routed level's Liberty for one mode and corner
# ============================================================================
set level    $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set views    $::env(VIEW_DIR)
source $::env(FLOW_CONFIG)
file mkdir $views

# ----------------------------------------------------------------------------
# Views of one corner and the routed level
# ----------------------------------------------------------------------------
# The partition's Liberty under the top is named by the caller, since it
# follows the top's mode as well as the corner.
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
foreach lib [concat $::env(FLOW_LIBS) $::env(VIEW_BLOCK_LIBS)] {
  read_liberty $lib
}
read_def $::env(FLOW_IN)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Supply ports
# ----------------------------------------------------------------------------
# A supply that reaches the level by its grid alone (VDD_SW at the top) has
# no pin in the routed layout, yet the abstract LEF gives it one. It gets a
# port here, so that the Liberty and the netlist name it as the LEF does.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} { continue }
  set port [odb::dbBTerm_create $net [$net getName]]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  puts "supply port [$net getName] added"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level \
  $views/${level}_${mode}_$corner.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# One extraction model serves every corner, so the first session writes them.
if {[info exists ::env(VIEW_NETLISTS)]} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$level.v
  write_verilog -include_pwr_gnd $views/${level}_power.v
  write_spef $views/$level.spef
}
