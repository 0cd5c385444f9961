# ============================================================================
# netlist.tcl   Logic netlist of a routed layout
# ============================================================================
foreach lef $::env(EQ_LEFS) {
  read_lef $lef
}
read_def $::env(EQ_DEF)

# Fill and tap cells carry no logic, and the job's libraries lack some.
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(EQ_OUT)
