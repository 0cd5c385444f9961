# ============================================================================
# route.tcl   Global route, repair, antennas and detailed route
# ============================================================================
source flow/setup.tcl
source flow/corners.tcl

set out $::env(FLOW_OUT)
set platform_rules $platform/rcx_patterns.rules

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5
foreach adjustment $ROUTE_ADJUSTMENTS {
  lassign $adjustment layer share
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Supply straps beside pins
# ----------------------------------------------------------------------------
# A strap on a pin layer can run up to the die's edge right beside a signal
# pin, closer than the spacing rule allows. Such a strap is cut back by
# PIN_CLEARANCE from that edge before anything is routed, and the supply
# pins are then cut to the metal left under them.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set clearance [expr {round($PIN_CLEARANCE * $dbu)}]
set near      [expr {round(0.1 * $dbu)}]

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend signal_pins [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# A signal pin on this layer within reach of the strap's end at this edge
proc pin_beside {pins x1 y1 x2 y2 edge} {
  global die near clearance
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    switch $edge {
      east  { set along [expr {$px2 >= [$die xMax] - $clearance}] ; set gap [expr {max($py1 - $y2, $y1 - $py2)}] }
      west  { set along [expr {$px1 <= [$die xMin] + $clearance}] ; set gap [expr {max($py1 - $y2, $y1 - $py2)}] }
      north { set along [expr {$py2 >= [$die yMax] - $clearance}] ; set gap [expr {max($px1 - $x2, $x1 - $px2)}] }
      south { set along [expr {$py1 <= [$die yMin] + $clearance}] ; set gap [expr {max($px1 - $x2, $x1 - $px2)}] }
    }
    if {$along && $gap < $near} { return 1 }
  }
  return 0
}

set reshaped 0
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < 3} { continue }
      set pins [expr {[dict exists $signal_pins [$layer getName]] ? [dict get $signal_pins [$layer getName]] : {}}]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x2 >= [$die xMax] && [pin_beside $pins $x1 $y1 $x2 $y2 east]}  { set x2 [expr {[$die xMax] - $clearance}] }
      if {$x1 <= [$die xMin] && [pin_beside $pins $x1 $y1 $x2 $y2 west]}  { set x1 [expr {[$die xMin] + $clearance}] }
      if {$y2 >= [$die yMax] && [pin_beside $pins $x1 $y1 $x2 $y2 north]} { set y2 [expr {[$die yMax] - $clearance}] }
      if {$y1 <= [$die yMin] && [pin_beside $pins $x1 $y1 $x2 $y2 south]} { set y1 [expr {[$die yMin] + $clearance}] }
      dict lappend straps "[$net getName] [$layer getName]" [list $x1 $y1 $x2 $y2]
      if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} { continue }
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr reshaped
    }
  }
}

set pins_cut 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] < 3} { continue }
      set key "[$net getName] [$layer getName]"
      set cut ""
      if {[dict exists $straps $key]} {
        foreach strap [dict get $straps $key] {
          lassign $strap sx1 sy1 sx2 sy2
          set x1 [expr {max([$box xMin], $sx1)}]
          set y1 [expr {max([$box yMin], $sy1)}]
          set x2 [expr {min([$box xMax], $sx2)}]
          set y2 [expr {min([$box yMax], $sy2)}]
          if {$x1 < $x2 && $y1 < $y2} { set cut [list $x1 $y1 $x2 $y2]; break }
        }
      }
      if {$cut eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { continue }
      odb::dbBox_destroy $box
      if {$cut ne ""} { odb::dbBox_create $bpin $layer {*}$cut }
      incr pins_cut
    }
  }
}
puts "Supply straps cut back: $reshaped, supply pin shapes cut to them: $pins_cut"

# Port budgets count from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router goes on past gcell edges over their adjusted capacity where
# tracks are still free, and lists them in the congestion report, which it
# writes only then. Any entry there stops the stage.
proc check_overflow {report} {
  if {![file exists $report]} { return }
  set file [open $report]
  set entries [regexp -all -line {^violation type} [read $file]]
  close $file
  if {$entries} { error "Global routing leaves $entries gcells over capacity, listed in $report" }
}

file delete $out/congestion.rpt
global_route -verbose -congestion_report_file $out/congestion.rpt
check_overflow $out/congestion.rpt
estimate_parasitics -global_routing
report_scenes global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Scan enable and test mode are let go for buffering alone; setup is
# repaired in the full window and hold in every mode, as after the tree.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_buffer_removal
read_modes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $ROUTE_HOLD_MARGIN
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental
check_overflow $out/congestion.rpt

estimate_parasitics -global_routing
report_scenes repaired
report_cells repaired
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $out/global_setup_paths.txt

set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  save_stage
  exit 0
}
if {$worst < $ROUTE_SETUP_FLOOR} {
  error [format "Setup slack %.1f ps at global route is below %.1f: not worth a detailed route" \
    $worst $ROUTE_SETUP_FLOOR]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF carries no antenna rules, so the check counts nothing; it
# stays so that a rule added to the LEF is seen and repaired.
set antennas [check_antennas -report_file $out/antenna_global.rpt]
puts "Antenna violations at global route: $antennas"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "Antenna violations after detailed route: $antennas"

# Markers listed in the router's report, with the antennas. The report can
# list fewer than the router's log counts: 733 of 794 on the top.
set report [open $out/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set metrics [open $out/metrics.txt a]
puts $metrics [format "%-12s listed_router_markers %d  antenna_violations %d  unrouted_nets %d" routed \
  $markers $antennas [unrouted_nets]]
close $metrics

# The database is written before extraction, which drops the router's
# patches.
save_stage

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_rules -for_timing
report_scenes routed
report_cells routed
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
