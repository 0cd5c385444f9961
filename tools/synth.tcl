# ============================================================================
# synth.tcl   gatesyn synthesis of one level at the slow corner
# ============================================================================
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow standard-cell views come first, since the first library sets the
# time unit; the macros' typical-only views come last.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set list [open $::env(SYNTH_FILES)]
set files {}
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lappend files $line
}
close $list

set options [list -top $top -include [file dirname [lindex $files 0]]]
foreach param $::env(SYNTH_PARAMS) { lappend options -parameter $param }
foreach box $::env(SYNTH_BLACKBOX) { lappend options -blackbox $box }
read_rtl {*}$options {*}$files

# ----------------------------------------------------------------------------
# Register and design rules
# ----------------------------------------------------------------------------
# Every register of the text keeps its own flop, so that the register check
# of sign-off and the scan swap after the floorplan find them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
# The inner stages guide the equivalence check of the top and leave the
# netlist as it is.
set stages $reports/stages
file delete -force $stages
synthesize -effort $effort -stages $stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results               > $reports/results.txt
report_cell_usage            > $reports/cells.txt
report_estimate              > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_memories              > $reports/memories.txt
write_netlist $out
