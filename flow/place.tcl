# ============================================================================
# place.tcl   Timing-driven placement, scan stitching and repair
# ============================================================================
source flow/setup.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer M5
run_hook place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $PLACE_DENSITY

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en and test_mode at 0, so repair
# would see constant nets and leave every scan flop on one scan_en net. They
# are let go for the buffering of slew and load, and held again for timing.
# Setup repair would take out the port buffers, which sign-off wants at every
# switching port, so it is told to remove no buffer here and in every later
# stage.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_buffer_removal

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage
