# ============================================================================
# clock_skew.tcl   Clock skew and insertion at port registers and levels
# ============================================================================
# Runs in a layout session like a flow stage (FLOW_* variables), on a level
# with its tree built. SKEW_OUT names the report, SKEW_LIMIT the bound in ps
# on each port register's distance from the mean arrival and on the offset
# between the levels, SKEW_PARTITION the report of the partition, read at
# the top. Exits 1 when a bound is broken or nothing can be measured.
source flow/setup.tcl
source flow/corners.tcl

set limit [expr {double($::env(SKEW_LIMIT))}]
set report [open $::env(SKEW_OUT) w]
set failures {}

# ----------------------------------------------------------------------------
# Parasitics and constraints on the built tree
# ----------------------------------------------------------------------------
if {[info exists ::env(SKEW_ROUTED)] && $::env(SKEW_ROUTED)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrival of a clock pin
# ----------------------------------------------------------------------------
# Midway between the early and late arrival of the rising edge at one scene,
# in ps, from the timer's own report; empty where the clock does not arrive.
proc rise_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc stats {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Flops clocked on a rising edge; register files and hardened blocks apart,
# which macro_cells lists.
set port_cells {}
foreach pin [get_pins -quiet [get_fanout -from [all_inputs] -endpoints_only]] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only]] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

set block [ord::get_db_block]
set blocks {}
set macros {}
set macro_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  if {[string match fakeregfile_* [$master getName]]} {
    lappend macros [$inst getName]
    lappend macro_cells [string map [list \\ {}] [$inst getName]]
  } else {
    lappend blocks [list [$inst getName] [$master getName]]
    lappend macro_cells [string map [list \\ {}] [$inst getName]]
  }
}

set partition {}
if {[info exists ::env(SKEW_PARTITION)] && $::env(SKEW_PARTITION) ne ""} {
  set file [open $::env(SKEW_PARTITION)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "mean_latency_ps"} {
      dict set partition [lindex $line 1] [lindex $line 2] [lindex $line 3]
    }
  }
  close $file
  if {![dict size $partition]} { lappend failures "no mean_latency_ps in $::env(SKEW_PARTITION)" }
}

puts $report [format "%-10s %-6s %7s %9s %9s %9s %9s %9s %9s" \
  clock scene flops min_ps max_ps mean_ps skew_ps port_regs port_ps]
set measured 0
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  if {[$clock is_virtual]} { continue }
  set pins [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins]
  foreach scene [sta::scenes] {
    set scene_name [$scene name]
    set all {}
    set at_ports {}
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] in $macro_cells} { continue }
      set arrival [rise_arrival $pin $clock_name $scene_name]
      if {$arrival eq ""} { continue }
      lappend all $arrival
      if {[dict exists $port_cells [get_full_name $cell]]} {
        lappend at_ports [list [get_full_name $pin] $arrival]
      }
    }
    if {![llength $all]} { continue }
    incr measured
    lassign [stats $all] count low high mean
    if {$high <= 0} {
      lappend failures "$clock_name $scene_name: every register arrives at 0 ps, no tree is built"
    }

    # Port registers against the mean of all registers of the clock
    set worst 0.0
    set worst_pin ""
    foreach entry $at_ports {
      lassign $entry name arrival
      if {abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_pin $name
      }
    }
    puts $report [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9d %9.1f" \
      $clock_name $scene_name $count $low $high $mean [expr {$high - $low}] [llength $at_ports] $worst]
    puts $report "mean_latency_ps $scene_name $clock_name [format %.1f $mean]"
    if {$worst > $limit} {
      lappend failures [format "%s %s: port register %s lies %.1f ps from the mean" \
        $clock_name $scene_name $worst_pin $worst]
    }

    # Register files against the mean
    foreach macro $macros {
      foreach pin_name {rclk wclk} {
        set pin [get_pins -quiet $macro/$pin_name]
        if {$pin eq ""} { continue }
        set arrival [rise_arrival $pin $clock_name $scene_name]
        if {$arrival eq ""} { continue }
        puts $report [format "  register file %-40s %-5s %8.1f ps, %+7.1f from the mean" \
          $macro $pin_name $arrival [expr {$arrival - $mean}]]
      }
    }

    # Hardened blocks: their own mean latency added at their clock pin
    foreach entry $blocks {
      lassign $entry inst master
      set pin [get_pins -quiet $inst/clk]
      if {$pin eq ""} { continue }
      set arrival [rise_arrival $pin $clock_name $scene_name]
      if {$arrival eq ""} { continue }
      if {![dict exists $partition $scene_name $clock_name]} {
        lappend failures "$inst: no latency of $master at $scene_name for $clock_name"
        continue
      }
      set inside [dict get $partition $scene_name $clock_name]
      set offset [expr {$arrival + $inside - $mean}]
      puts $report [format "  block %-10s clk at %7.1f ps + %7.1f inside = %7.1f, %+7.1f from the mean" \
        $inst $arrival $inside [expr {$arrival + $inside}] $offset]
      if {abs($offset) > $limit} {
        lappend failures [format "%s %s: %s's registers lie %+.1f ps from the mean" \
          $clock_name $scene_name $inst $offset]
      }
    }
  }
}

if {!$measured} { lappend failures "no register clock pin could be measured" }
foreach failure $failures { puts $report "FAIL $failure" }
puts $report [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $report
puts [exec cat $::env(SKEW_OUT)]
if {[llength $failures]} { exit 1 }
