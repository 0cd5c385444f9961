# ============================================================================
# cts.tcl   Clock tree, setup and hold repair
# ============================================================================
source flow/setup.tcl
source flow/corners.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_scenes placed

# ----------------------------------------------------------------------------
# Register files behind buffers of their own
# ----------------------------------------------------------------------------
# Left on the clock net, the register files would get a branch of their own
# and be clocked well ahead of the flops. Each clock pin is taken off the net
# and fed by a buffer placed at the pin, so that the tree sees a buffer
# input, balances the time behind it against the flops, and hangs it on the
# register tree like a clock gate.
set block [ord::get_db_block]
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set buffer_master [[ord::get_db] findMaster $MACRO_CLOCK_BUFFER]
set hung 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} { continue }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set name "clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$pin"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    $buffer setLocation {*}[pin_center $iterm]
    $buffer setPlacementStatus PLACED
    incr hung
  }
}
puts "Register file clock pins behind buffers of their own: $hung"
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set_cts_config -apply_ndr half
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $CTS_MAX_SKEW

# ----------------------------------------------------------------------------
# Clocks timed as one
# ----------------------------------------------------------------------------
# The tree builder balances each clock alone, but paths between edge-aligned
# clocks are timed as synchronous. Each entry of CTS_ALIGNED_CLOCKS names a
# clock whose root is delayed by a chain of buffers at its port until its
# mean register arrival at the slow corner comes within one buffer of that
# of the clock it follows.
proc mean_arrival {clock} {
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set step [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { continue }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} { error "No register clock pin of $clock could be timed" }
  expr {$sum / $count}
}

if {[llength $CTS_ALIGNED_CLOCKS]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
foreach pair $CTS_ALIGNED_CLOCKS {
  lassign $pair late_clock leader
  for {set added 0} {$added < 24} {incr added} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $leader] - [mean_arrival $late_clock]}]
    puts [format "%s lies %.1f ps ahead of %s after %d buffers" $late_clock $gap $leader $added]
    if {$gap < $CTS_ALIGN_STEP / 2.0} { break }
    set root [get_nets -of_objects [get_ports $late_clock]]
    insert_buffer -net $root -buffer_cell $CTS_ALIGN_BUFFER \
      -buffer_name ${late_clock}_align -net_name ${late_clock}_align
  }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Sourced again once the tree stands, so that the port budgets count from the
# registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Scan enable and test mode are let go for buffering and for hold, so that
# their nets get buffer trees and the shift paths, which the functional mode
# holds off, get hold repair. Setup is repaired in the functional mode alone:
# with scan enable free, the thousands of scan enable pins took over the
# top's setup repair, which then ended at -143 ps instead of -29 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes repaired
report_cells repaired
report_clock_latency
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/hold_paths.txt
report_design_area
save_stage
