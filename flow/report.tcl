# ============================================================================
# report.tcl   Placed timing, cells, utilization and congestion
# ============================================================================
source flow/setup.tcl

set out   $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
# Clocks are still ideal here; the constraints carry the 5% derates and the
# 25 ps setup uncertainty.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 1000 -format end > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

run_hook report

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells 0
set taps 0
set flops 0
set scan_flops 0
set clock_gates 0
set buffers 0
set area 0.0
set by_vt [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { continue }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr by_vt $vt }
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match ICG* $name]} { incr clock_gates }
  if {[$master isSequential] && ![string match ICG* $name]} { incr flops }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}
set slvt_share [expr {100.0 * [dict get $by_vt SL] / $cells}]

# By unit, from the first part of each cell's name; cells that placement
# added carry no unit's name and count as the flow's.
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} { set unit "(flow or top)" }
  dict incr units $unit
}
set unit_file [open $out/units.txt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $unit_file [format "%-28s %7d" $unit $count]
}
close $unit_file

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Against the rows left free by macros and partitions, taps included.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * ($area + $tap_area) / $row_area}]

# Per region of the floorplan, by the cells whose origin lies in its boxes
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set regions [open $out/regions.txt w]
foreach region $REGIONS {
  lassign $region name boxes
  set region_cells 0.0
  set region_rows 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {round($x1 * $dbu) + $origin_x}]
    set y1 [expr {round($y1 * $dbu) + $origin_y}]
    set x2 [expr {round($x2 * $dbu) + $origin_x}]
    set y2 [expr {round($y2 * $dbu) + $origin_y}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr {min([$row_box xMax], $x2) - max([$row_box xMin], $x1)}]
      set dy [expr {min([$row_box yMax], $y2) - max([$row_box yMin], $y1)}]
      if {$dx > 0 && $dy > 0} {
        set region_rows [expr {$region_rows + $dx * $dy / double($dbu * $dbu)}]
      }
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      lassign [$inst getLocation] x y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set region_cells [expr {$region_cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
  }
  puts $regions [format "%-10s %8.1f um2 of cells on %8.1f um2 of rows, %5.1f%%" \
    $name $region_cells $region_rows [expr {100.0 * $region_cells / max($region_rows, 1)}]]
}
close $regions

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set metrics [open $out/metrics.txt w]
puts $metrics [format "setup_wns_ps      %.1f" $setup_wns]
puts $metrics [format "setup_tns_ps      %.1f" $setup_tns]
puts $metrics [format "hold_wns_ps       %.1f" $hold_wns]
puts $metrics [format "cells             %d" $cells]
puts $metrics [format "taps              %d" $taps]
puts $metrics [format "flops             %d" $flops]
puts $metrics [format "scan_flops        %d" $scan_flops]
puts $metrics [format "clock_gates       %d" $clock_gates]
puts $metrics [format "buffers           %d" $buffers]
puts $metrics [format "cell_area_um2     %.1f" $area]
puts $metrics [format "row_area_um2      %.1f" $row_area]
puts $metrics [format "utilization_pct   %.1f" $utilization]
puts $metrics [format "slvt_pct          %.1f" $slvt_share]
puts $metrics [format "vt_cells          R %d L %d SL %d" [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL]]
close $metrics
puts [exec cat $out/metrics.txt]
puts [exec cat $out/regions.txt]
