# ============================================================================
# setup.tcl   Kit views, design and constraints for every stage
# ============================================================================
set level    $::env(FLOW_LEVEL)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_CONFIG)

# ----------------------------------------------------------------------------
# Physical views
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

# ----------------------------------------------------------------------------
# Slow-corner timing views
# ----------------------------------------------------------------------------
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
foreach block $BLOCK_VIEWS {
  read_liberty ${block}_slow.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$::env(FLOW_IN) eq ""} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
} else {
  read_def $::env(FLOW_IN)
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $DONT_USE

# The kit's wire values leave the power-only M8 and M9 without resistance,
# which stops any drop analysis of the grid; these are the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells and nets that repair must leave as they are, such as the clamps on
# every partition output, which timing repair would otherwise merge into the
# logic behind them, and the wires from the partition's pins to them.
foreach pattern $KEEP_CELLS {
  set_dont_touch [get_cells $pattern]
}
foreach pattern $KEEP_NETS {
  set_dont_touch [get_nets -of_objects [get_pins $pattern]]
}

# ----------------------------------------------------------------------------
# Stage result
# ----------------------------------------------------------------------------
proc save_stage {} {
  global level
  write_def $::env(FLOW_OUT)/$level.def
}

proc connect_supplies {} {
  global POWER_NET GROUND_NET BLOCK_SUPPLIES
  add_global_connection -net $POWER_NET  -pin_pattern {^VDD$} -power
  add_global_connection -net $GROUND_NET -pin_pattern {^VSS$} -ground
  foreach supply $BLOCK_SUPPLIES {
    lassign $supply inst_pattern pin net
    add_global_connection -net $net -inst_pattern $inst_pattern -pin_pattern "^$pin\$" -power
  }
  global_connect
}

proc run_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
