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
      set line [format "%-12s %-5s %-6s wns %9.1f  tns %11.1f" $label $name $check $worst $total]
      puts $line
      puts $metrics $line
    }
  }
  close $metrics
}
