# ============================================================================
# place.tcl   Timing-driven placement, scan stitching and repair
# ============================================================================
source flow/setup.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5
run_hook place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_options {}
if {[info exists PLACE_ROUTABILITY] && $PLACE_ROUTABILITY} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $PLACE_DENSITY

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en and test_mode at 0, so repair
# would see constant nets and leave every scan flop on one scan_en net. They
# are let go for the buffering of slew and load, and held again for timing.
# Setup repair would take out the port buffers, which sign-off wants at every
# switching port, so it is told to remove no buffer here and in every later
# stage.
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out an output whose driver repair may not touch, such
# as a scan output of the partition, which leaves through its clamp. Those
# get their buffer here, 3.5 um inside the port's die edge.
set die [[ord::get_db_block] getDieArea]
foreach port [get_ports -quiet * -filter {direction == output}] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter {direction == output}]
  if {[llength $driver] != 1} { continue }
  set cell [get_full_name [get_cells -of_objects $driver]]
  set kept 0
  foreach pattern $KEEP_CELLS {
    if {[string match $pattern $cell]} { set kept 1 }
  }
  if {!$kept} { continue }

  set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset 3500
  if {$x <= [$die xMin]} { set x [expr {$x + $inset}] }
  if {$x >= [$die xMax]} { set x [expr {$x - $inset}] }
  if {$y <= [$die yMin]} { set y [expr {$y + $inset}] }
  if {$y >= [$die yMax]} { set y [expr {$y - $inset}] }
  insert_buffer -load_pins $port -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer -net_name port_driver
  puts "Port buffer on [get_full_name $port] after $cell"
}

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_buffer_removal

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage
