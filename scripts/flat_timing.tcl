# ============================================================================
# flat_timing.tcl   Timing of both levels as one flat design
# ============================================================================
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set name   ${mode}_$corner
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The top's netlist instantiates the partition by its module name, which the
# partition's own netlist defines, so the design links flat.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF)
  foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival on the built
# tree. The SDC sets the port loads after the parasitics are in, and a load
# set later is only timed once the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# A net that crosses the partition's boundary is stitched from both SPEF
# files, which the timer cannot join by resistors, so it counts as partly
# annotated. Such nets are allowed and counted. Any other driver of a loaded
# net must have parasitics.
proc driver_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -quiet -of_objects $pin]
  }
  if {[get_ports -quiet $name] eq ""} {
    error "annotation report names $name, which is neither a pin nor a port"
  }
  return [get_nets -quiet $name]
}

proc driver_kind {name} {
  set net [driver_net $name]
  if {$net eq ""} { return unloaded }
  set loads 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical]} { return boundary }
    if {[get_property $pin direction] ne "output"} { incr loads }
  }
  set port_pin [get_pins -quiet [get_full_name $net]]
  if {$port_pin ne "" && [get_property $port_pin is_hierarchical]} { return boundary }
  set port [get_ports -quiet [get_full_name $net]]
  if {$port ne "" && [get_property $port direction] eq "output"} { incr loads }
  return [expr {$loads ? "inner" : "unloaded"}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "parasitic annotation report not understood:\n$annotation"
}
set section ""
set counts [dict create inner 0 boundary 0 unloaded 0]
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  set driver [string trim $line]
  if {$driver eq "" || $section eq ""} { continue }
  set kind [driver_kind $driver]
  dict incr counts $kind
  if {$kind eq "inner"} { lappend missing $driver }
}
# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/${name}_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $out/${name}_hold.txt
set annotation_file [open $out/${name}_annotation.txt w]
puts $annotation_file $annotation
close $annotation_file

set figures [dict create]
foreach {check side} {setup -max hold -min} {
  dict set figures $check wns [sta::worst_slack $side]
  dict set figures $check tns [sta::total_negative_slack $side]
}

# ----------------------------------------------------------------------------
# Misses against the pending list
# ----------------------------------------------------------------------------
# A row's key is flat_timing_CHECK_MODE_CORNER, and may hold wildcards.
set keys {}
set pending [open $::env(FLAT_PENDING)]
foreach line [split [read $pending] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lappend keys [lindex [split $line] 0]
}
close $pending

proc listed {keys key} {
  foreach pattern $keys {
    if {[string match $pattern $key]} { return 1 }
  }
  return 0
}

set problems {}
set line [format "%-12s %-3s" $mode $corner]
foreach check {setup hold} {
  set wns [dict get $figures $check wns]
  set tns [dict get $figures $check tns]
  set key flat_timing_${check}_$name
  if {$wns > 1e20} {
    lappend problems "no constrained $check path"
    append line [format "  %-5s wns %9s tns %10s" $check none none]
    continue
  }
  append line [format "  %-5s wns %9.1f tns %10.1f" $check $wns $tns]
  if {$wns < 0 && ![listed $keys $key]} {
    lappend problems "$check slack [format %.1f $wns] ps is not in the pending list ($key)"
  } elseif {$wns >= 0 && [listed $keys $key]} {
    lappend problems "$check meets, so the pending row for $key must go"
  }
}
if {[llength $missing]} {
  lappend problems "[llength $missing] loaded nets without parasitics, such as [lindex $missing 0]"
}
append line [format "  boundary %d" [dict get $counts boundary]]

set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set summary [open $out/$name.txt w]
puts $summary "$line  $verdict"
foreach problem $problems {
  puts $summary "    $problem"
}
close $summary
puts "$line  $verdict"
if {[llength $problems]} {
  error [join $problems "; "]
}
