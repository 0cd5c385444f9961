# ============================================================================
# cts.tcl   Clock tree, setup and hold repair
# ============================================================================
source flow/setup.tcl
source flow/corners.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_scenes placed

# ----------------------------------------------------------------------------
# Register files off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the register files a branch of their own and
# clock them well ahead of the flops. Their clock pins leave the clock net
# here and join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} { continue }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Register file clock pins taken off the tree: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set_cts_config -apply_ndr half
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $CTS_MAX_SKEW

# ----------------------------------------------------------------------------
# Register files on the register tree
# ----------------------------------------------------------------------------
# Each register file clock pin gets a leaf buffer of its own, of the master
# of the leaf that clocks the flop nearest to it, placed beside that leaf
# and driven from its input net. It is thus clocked at the same level of the
# tree as the flops around it, and adds no wire to the net above. The walk down the tree passes buffers and inverters only,
# never a clock gate.
proc leaf_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { continue }
      if {[$master isSequential]} {
        lappend sinks [list $iterm $net]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set hung 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [pin_center $iterm] x y
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

  set leaf ""
  set nearest ""
  foreach sink [leaf_sinks $root] {
    lassign $sink flop net
    lassign [pin_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $net
    }
  }

  # No register on this clock: the pin goes back on its own net.
  set driver [expr {$leaf eq "" ? "" : [driver_of $leaf]}]
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    $iterm connect $root
    puts "$pin_name: back on [$root getName]"
    continue
  }
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]

  set name "clkleaf_[regsub -all {[^A-Za-z0-9]+} $pin_name _]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  foreach output [$buffer getITerms] {
    if {[$output isOutputSignal]} { $output connect $net }
  }
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  incr hung
  puts [format "%-40s %s beside %s, from %s" $pin_name [$master getName] \
    [$leaf_buffer getName] [$parent getName]]
}
puts "Register file clock pins on leaf buffers of their own: $hung of [llength $macro_clocks]"
connect_supplies
detailed_placement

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
# Scan enable and test mode are let go, so that hold is also repaired on the
# shift paths, which the functional mode holds off.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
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
report_clock_latency
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/hold_paths.txt
report_design_area
save_stage
