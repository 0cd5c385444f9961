# ============================================================================
# eco.tcl   Timing ECO on the routed database
# ============================================================================
source flow/setup.tcl
source flow/corners.tcl

set out      $::env(FLOW_OUT)
set rules    $platform/rcx_patterns.rules
set block    [ord::get_db_block]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------
# Every mode is timed and repaired, each at both corners. What read_sdc
# prints is kept, so that a constraint that matches nothing is seen by the
# checks after the flow.
# The port budgets' reference register is chosen from the arrivals at the
# moment the constraints are read, so they are read again on the extracted
# wires: read before extraction alone, a port path read +0.9 ps that the
# same layout timed at -0.8 ps once read after it.
proc time_routed {label} {
  global rules out
  read_modes
  extract_parasitics -ext_model_file $rules -for_timing
  set printed [read_modes]
  set file [open $out/sdc_read.txt w]
  puts -nonewline $file $printed
  close $file
  report_scenes $label
}

proc worst {side} {
  set slack 1.0
  foreach scene [sta::scenes] {
    set slack [expr {min($slack, [sta::worst_slack_scene $scene $side])}]
  }
  expr {$slack * 1e12}
}

time_routed routed
set setup_misses [expr {[worst max] < $ECO_SETUP_MARGIN}]
set hold_misses  [expr {[worst min] < $ECO_HOLD_MARGIN}]
set misses       [expr {$setup_misses || $hold_misses}]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Placement puts a buffer on every input port, but a later repair can hang a
# gate on the port's net beside it (disp_valid in SR50), which sign-off
# fails. Such loads are moved behind the port's buffer.
proc port_loads {} {
  global block
  set loads {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { continue }
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      } else {
        lappend others $iterm
      }
    }
    if {[llength $buffers] == 1 && [llength $others]} {
      dict set loads [$net getName] [list [lindex $buffers 0] $others]
    }
  }
  return $loads
}

proc move_port_loads {loads} {
  dict for {name entry} $loads {
    lassign $entry buffer others
    set behind [[[$buffer getInst] findITerm Y] getNet]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $behind
      puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from port net $name behind [[$buffer getInst] getName]"
    }
  }
}

set port_loads [port_loads]

# ----------------------------------------------------------------------------
# Nets at the router's markers
# ----------------------------------------------------------------------------
# The router ends a call once its count falls too slowly, and can leave
# markers that a new route of their nets clears: those nets are taken up and
# routed again with the ECO's own.
set marked {}
set report [open [file dirname $::env(FLOW_IN)]/drc.rpt]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set marked $name 1
  }
}
close $report
puts "ECO: [dict size $marked] signal nets at the route's markers"

# ----------------------------------------------------------------------------
# Pins of every net before repair
# ----------------------------------------------------------------------------
# A net whose pins change, move or change cell loses its wires below, and
# only those nets are routed again.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

if {$misses || [dict size $marked] || [dict size $port_loads]} {
  set before [net_pins]
  move_port_loads $port_loads

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------
  # Hold is left alone where it is met: the repair also pads every endpoint
  # that meets hold narrowly, which on the top took 1,649 buffers and
  # 3,600 nets to route again for a setup miss of 5 ps.
  run_hook eco_repair
  if {$setup_misses} {
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_buffer_removal
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  }
  move_port_loads [port_loads]
  if {$misses} {
    connect_supplies
    detailed_placement
    check_placement -verbose
  }

  # --------------------------------------------------------------------------
  # Wires of the changed and marked nets
  # --------------------------------------------------------------------------
  set after [net_pins]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $marked $name] && [dict exists $before $name] &&
        [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: $rerouted nets changed or marked and routed again"

  # --------------------------------------------------------------------------
  # Route
  # --------------------------------------------------------------------------
  # The router keeps every sound wire and routes these nets alone. With no
  # net to route it is not called, since it then still reworked wires of
  # nets that nothing had touched, and moved the top's worst setup slack
  # from -0.1 to -4.8 ps.
  if {$rerouted} {
    set ECO_ROUTE_OPTIONS {}
    run_hook eco_route
    global_route
    detailed_route -output_drc $out/drc.rpt -verbose 1 {*}$ECO_ROUTE_OPTIONS
  } else {
    puts "ECO: repair changed no net, the routing is kept"
    file copy -force [file dirname $::env(FLOW_IN)]/drc.rpt $out/drc.rpt
  }
} else {
  puts "ECO: setup and hold met with their margins and no marker, nothing to do"
  file copy -force [file dirname $::env(FLOW_IN)]/drc.rpt $out/drc.rpt
}

# ----------------------------------------------------------------------------
# Markers and antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $out/antenna.rpt]
set report [open $out/drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set metrics [open $out/metrics.txt a]
puts $metrics [format "%-12s listed_router_markers %d  antenna_violations %d  unrouted_nets %d" eco \
  $markers $antennas [unrouted_nets]]
close $metrics

# The database is written before extraction, which drops the router's
# patches.
save_stage

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------
time_routed eco
report_cells eco
with_output_to_variable setup_text { check_setup -verbose }
set file [open $out/check_setup.txt w]
puts -nonewline $file $setup_text
close $file
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -format full_clock_expanded -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_spef $out/$level.spef
