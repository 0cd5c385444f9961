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

# Each clock is balanced alone, so at the top ctl_clk's registers are clocked
# about 150 ps ahead of core_clk's. Delaying its root to match was tried and
# dropped: the synchronous crossings into the core lost 1.1 ns of setup TNS
# for 10% fewer hold buffers.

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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Scan enable and test mode are let go for buffering, so that their nets get
# buffer trees. Setup is repaired in the full window, the tightest mode, and
# hold in every mode at both corners, the shift paths in the scan shift
# mode. Setup repair over all modes at once was taken back at the top, where
# the full window misses by over 100 ps after the tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_scenes tree
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -skip_buffer_removal
read_modes
estimate_parasitics -placement
repair_timing -hold -hold_margin $CTS_HOLD_MARGIN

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
