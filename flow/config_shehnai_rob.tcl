# ============================================================================
# config_shehnai_rob.tcl   Flow settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set MACRO_MASTERS {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
set flow_build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set BLOCK_VIEWS   [list $flow_build/rob_upper/views/rob_upper]
set DONT_USE      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* CKINV* CKBUF*}

# The clamps on the partition's outputs stay single AND2 cells, driven
# straight from the partition's pins, which the check of every signal
# leaving VDD_SW looks for.
set KEEP_CELLS    {u_iso.* u_clamp_scan.*}
set KEEP_NETS     {u_iso.*/A u_clamp_scan.*/A}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# An L of 255.744 by 159.84 um (1.6:1) with its northeast quarter notched. The
# core lies 3.456 um inside the die at east and west and 2.16 um at north and
# south, and is 18 steps of the floorplan grid high (155.52 um) and 144 wide
# (248.832 um), which puts the trial synthesis at 62% of it. Core and regions
# are given from the core's origin, on the 1.728 by 8.64 um grid.
set DIE_OUTLINE {
  0       0
  255.744 0
  255.744 82.08
  131.328 82.08
  131.328 159.84
  0       159.84
}
set CORE_MARGIN  {2.16 2.16 3.456 3.456}
set CORE_OUTLINE {
  0       0
  248.832 0
  248.832 77.76
  124.416 77.76
  124.416 155.52
  0       155.52
}

# Regions: name, boxes, units, and whether the region is fenced. rob_upper
# itself fills x 0 to 25.92, y 0 to 129.6 as a placed partition. The clamps
# are fenced at its east edge, where its pins are, so that every partition
# output is clamped within a few microns of its pin. The ROB and LSQ boundary
# west of the notch lies at 60.48 um, where the LSQ's share of the cells
# fills its part as the ROB's fills its own.
set REGIONS {
  {control {{0 129.6 25.92 155.52}}
           {u_ctl_regs.* u_power_ctl.* u_core_reset.* u_ctl_reset.* u_pwr_sync.*} plan}
  {clamps  {{25.92 60.48 32.832 129.6}}
           {u_iso.* u_clamp_scan.*} fence}
  {rob     {{32.832 60.48 124.416 129.6} {25.92 129.6 124.416 155.52}}
           {u_dispatch.* u_status.* u_row_pc.* u_commit.* u_fault_log.*} plan}
  {lsq     {{25.92 0 124.416 60.48} {124.416 0 248.832 77.76}}
           {u_load_queue.* u_store_queue.* u_store_data.* u_mbist.*} plan}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition fills the rob_upper region, its origin on the core's.
set BLOCK_PLACEMENT {
  {rob_upper {0 0} R0}
}

# Each entry: master, first and last macro in name order, lower-left corner,
# then steps and orientations taken in turn. A register file has every
# signal pin on its west edge (M4), mirrored (MY) on its east edge, and its
# pins face a channel where the logic on them is placed.
#
# The eight lower payload macros stand in a row under the north edge of the
# ROB region, between the dispatch and commit ports and the commit logic.
# The first faces east, away from the partition's corner and the control
# region, and shares its channel with the second.
# The two fault-log macros stand at the south-east corner of the ROB region,
# below the writeback pins and next to the LSQ, whose faults they log too.
# The six store-data macros stand on the south edge under the notch, next to
# the load and store pipes' pins. Store pipe 0's three face east and store
# pipe 1's three face west, so that each trio faces the forwarding and drain
# logic between them, which the two share in a channel twice as wide.
#
# Pins must keep off the M5 track nearest their outer edge. An unmirrored
# macro stands 0.006 um east of an M5 track, a mirrored 32x46 0.012 um and a
# mirrored 64x64 0.036 um, and steps of 0.432 um keep that and the 0.054 um
# sites. A mirrored 128x64 is never used: its M4 supply stripes stop 0.048 um
# short of its pin edge, and one such macro left 322 router markers there.
set MACRO_COLUMNS {
  {fakeregfile_32x46  0 0 { 27.324 137.70} {{0 0}}      {MY}}
  {fakeregfile_32x46  1 7 { 41.094 137.70} {{12.528 0}} {R0}}
  {fakeregfile_128x64 0 1 { 97.254  62.10} {{17.712 0}} {R0}}
  {fakeregfile_64x64  0 2 {123.012   5.94} {{20.736 0}} {MY}}
  {fakeregfile_64x64  3 5 {197.910   5.94} {{20.736 0}} {R0}}
}

# The store-data macros stand 5.94 um above the core's south edge, so that
# the port buffers of the load and store pipes' pins below them have rows of
# their own below the macros and their wires tracks there on M2 to M6.

# Boxes kept free of cells. The partition's north-east corner is where the
# nets between the control region, the clamps and the commit logic turn,
# and the router was left circling there between 5 and 35 markers on every
# route and ECO of the final floorplan; the box frees its tracks from cell
# pins. It starts above the partition's halo and holds no fixed cell. A box
# of 3.9 by 3.2 um served until a new netlist put 163 cells within 8 um of
# the corner, where 96 had stood, and the ECO circled there again, so it
# spans the clamps' width and 6.5 um.
set PLACEMENT_BLOCKAGES {
  {25.92 130.14 32.832 136.62}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Groups: patterns, then segments of the die's edge (side the pins face, the
# edge's line, from, to), in die coordinates. Every segment ends at least
# 2.16 um short of a corner of the die, where the pins of two edges would
# meet. Writeback pins keep above the fault-log macros on the notch's west
# edge.
set PIN_GROUPS {
  {{core_clk ctl_clk core_rst_n ctl_rst_n axi_* pwr_* scan_* test_*}
   {{west 0 131.76 157.68}}}
  {{cmt_* disp_*}
   {{north 159.84 3.456 127.872}}}
  {{wb_*}
   {{east 131.328 100.0 155.52} {north 82.08 135.648 200.0}}}
  {{ld_* st_*}
   {{south 0 29.376 252.288}}}
}

# The router counts the notch as an obstruction, and a pin that touches it
# breaks the end-of-line rule against it (192 markers in an earlier trial
# that no wire could mend). Pins on the notch's edges stand this far inside
# the die, clear of the largest end-of-line keep-out (0.05 um on M6 and M7).
set NOTCH_PIN_INSET 0.1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# VDD feeds the top; VDD_SW only reaches rob_upper, whose own grid ends in
# pins on M7. M8 and M9 carry power alone.
set POWER_NET            VDD
set GROUND_NET           VSS
set SECONDARY_POWER_NETS {VDD_SW}
set BLOCK_SUPPLIES       {{u_upper VDD_SW VDD_SW}}
set GRID_PIN_LAYERS      {M9}
set MACRO_HALO           {1.08 0.54}

# Straps: layer, width, spacing, pitch, offset from the core's origin. M8
# straps stand every 5.4 um and M9 straps every 6.0 um, because the spread
# from the 50 um bumps to the north edge of the ROB region dominates the
# top's VDD drop: the project's estimate gave 2.9% with 1.6 um straps every
# 10.8 um on both layers, against the top's 1.9%. M9 straps are 2.0 um wide,
# the deck's largest M9 width (M9.W.5), and 1.0 um apart, its spacing for
# wide M9 (M9.S.8), which sets their pitch of 6.0 um.
set CORE_STRAPS {
  {M5 0.120 0.072  5.400 0.300}
  {M6 0.288 0.096  5.400 0.513}
  {M7 0.544 0.160 10.800 1.000}
  {M8 1.600 1.100  5.400 2.000}
  {M9 2.000 1.000 6.000 2.000}
}
set CORE_CONNECTS {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 0.078}
  {M7 M8 {}}
  {M8 M9 0.114}
}

# The partition's grid is joined from M8 and M9 straps of its own rail.
set BLOCK_GRIDS {
  {upper u_upper {VDD_SW VSS}
   {{M8 1.600 1.100 5.400 2.000} {M9 2.000 1.000 6.000 2.000}}
   {{M7 M8 {}} {M8 M9 0.114}}}
}

# Bumps at a 50 um pitch for each rail, VSS halfway between those of VDD
set BUMP_PITCH  50.0
set BUMP_ARRAYS {
  {VDD    40 10 {{25.92 0 248.832 77.76} {25.92 77.76 124.416 155.52}}}
  {VSS    15 35 {{25.92 0 248.832 77.76} {25.92 77.76 124.416 155.52}
                 {0 0 25.92 155.52}}}
  {VDD_SW 12.96 14.8 {{0 0 25.92 129.6}}}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 5 are the partition's own. Chains by clock port: clock, first
# chain, number of chains.
set SCAN_CHAINS   {{ctl_clk 6 2} {core_clk 8 32}}
set SCAN_EXCLUDE  {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set PLACE_DENSITY     0.70
set SETUP_MARGIN      0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set PICTURE_WIDTH  1200
