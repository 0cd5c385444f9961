# ============================================================================
# corners.tcl   Slow and fast scenes in one session
# ============================================================================
# setup.tcl reads the slow views alone. The fast views are read beside them,
# and each corner becomes a scene with its own libraries, so that repair sees
# setup at the slow corner and hold at both.
set slow_views $::env(FLOW_LIBS)
set fast_views {}
foreach lib $::env(FLOW_FAST_LIBS) {
  if {[lsearch -exact $slow_views $lib] < 0} {
    read_liberty $lib
  }
  lappend fast_views $lib
}
foreach block $BLOCK_VIEWS {
  lappend slow_views ${block}_slow.lib
  read_liberty ${block}_fast.lib
  lappend fast_views ${block}_fast.lib
}
define_scene slow -liberty $slow_views
define_scene fast -liberty $fast_views

# ----------------------------------------------------------------------------
# Every mode of the level
# ----------------------------------------------------------------------------
# Sign-off times each mode's constraints at each corner. read_modes makes
# the full window the mode of the scenes above and adds a slow and a fast
# scene for each other mode whose SDC stands beside the full window's, on
# the built tree. It returns what read_sdc printed. A new scene has no
# parasitics until the next estimate or extraction, so each stage makes one
# after it.
set mode_scenes_made 0
proc read_modes {} {
  global level slow_views fast_views mode_scenes_made
  set constraints [file dirname $::env(FLOW_SDC)]
  set ::clock_tree_built 1
  set printed ""
  set first 1
  foreach mode {full_window half_window scan_shift} {
    set sdc $constraints/${level}_$mode.sdc
    if {![file exists $sdc]} { continue }
    set_mode $mode
    if {!$first && !$mode_scenes_made} {
      define_scene slow_$mode -mode $mode -liberty $slow_views
      define_scene fast_$mode -mode $mode -liberty $fast_views
    }
    with_output_to_variable text { read_sdc $sdc }
    append printed $text
    set_propagated_clock [all_clocks]
    set first 0
  }
  set_mode full_window
  set mode_scenes_made 1
  return $printed
}

# ----------------------------------------------------------------------------
# Figures of each scene
# ----------------------------------------------------------------------------
# Worst and total negative slack, setup and hold, in ps, printed and kept in
# the stage's metrics under the given label.
proc report_scenes {label} {
  set metrics [open $::env(FLOW_OUT)/metrics.txt a]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      set line [format "%-12s %-16s %-6s wns %9.1f  tns %11.1f" $label $name $check $worst $total]
      puts $line
      puts $metrics $line
    }
  }
  close $metrics
}

# Cells, their area and threshold voltages, and row utilization with taps,
# counted as for the placement report (no macros, taps or fillers)
proc report_cells {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} { continue }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $cell_area}]
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set line [format "%-12s cells %d  area_um2 %.1f  utilization_pct %.1f  slvt_pct %.1f" $label \
    $cells $area [expr {100.0 * ($area + $tap_area) / $row_area}] [expr {100.0 * $slvt / $cells}]]
  puts $line
  set metrics [open $::env(FLOW_OUT)/metrics.txt a]
  puts $metrics $line
  close $metrics
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
