# ============================================================================
# handoff_timing.tcl   Boundary slack of a level or of its hand-off model
# ============================================================================
set out $::env(HT_OUT)
file mkdir [file dirname $out]

foreach lib $::env(HT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HT_NETLIST)
link_design $::env(HT_TOP)

proc read_parasitics {} {
  if {$::env(HT_SPEF) ne ""} {
    read_spef $::env(HT_SPEF)
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# Budgets count from the clock pin in both sessions, because a model has no
# registers to take the mean arrival from, as the routed level does on its
# built tree. The routed level's clocks propagate through its own tree, and
# the model carries that tree in its arcs. Loads set by the SDC are only
# timed once the SPEF is read again.
set ::clock_tree_built 0
read_sdc $::env(HT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# ----------------------------------------------------------------------------
# Slack at every port
# ----------------------------------------------------------------------------
# An input's max and min slack are its setup and hold at the first
# registers, and an output's are its latest and earliest clock to output
# against the budget. Times are in ps, and an unconstrained side is inf.
proc slack_ps {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
    return inf
  }
  return [format %.2f $value]
}

# Clock ports are marked, since their slack is that of every path inside.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

sta::find_timing 1
set file [open $out.part w]
puts $file "# port direction max_ps min_ps"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} { continue }
  if {[get_full_name $port] in $clock_ports} { set direction clock }
  puts $file [format "%s %s %s %s" [get_full_name $port] $direction \
    [slack_ps $port max] [slack_ps $port min]]
}
close $file
file rename -force $out.part $out
report_worst_slack -max
report_worst_slack -min
