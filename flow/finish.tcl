# ============================================================================
# finish.tcl   Fill, final layout, netlist and GDS
# ============================================================================
source flow/setup.tcl

set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers alone, of every threshold voltage so that each gap matches
# its neighbours' implant: decap cells added after routing can break spacing
# to the wires above them.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Final layout and netlist
# ----------------------------------------------------------------------------
save_stage
write_verilog -remove_cells {FILLER* TAPCELL*} $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_power.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $MACRO_MASTERS {
  lappend lefs $platform/lef/$macro.lef
}
foreach block $BLOCK_VIEWS {
  lappend lefs $block.lef
}
exec $::env(PYTHON_EXE) flow/merge_gds.py \
  --def $out/$level.def --top $level \
  --lyt $platform/KLayout/asap7.lyt \
  --lef {*}$lefs \
  --gds {*}$::env(FLOW_CELL_GDS) \
  --empty $::env(FLOW_GDS_EMPTY) \
  --out $out/$level.gds >@ stdout 2>@ stderr
