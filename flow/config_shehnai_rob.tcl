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
# Sizes in um, on the 1.728 by 8.64 um floorplan grid, in core coordinates
# unless named die.
proc um {value} { format %.3f $value }

# An L whose core is the outline that 62% starting utilization gives for the
# frozen netlists (make check-outline), 1.6:1 overall with its north-east
# quarter notched. The core lies 3.456 um inside the die at east and west
# and 2.16 um at north and south, the notch's edges included.
set CORE_WIDTH   255.744
set CORE_HEIGHT  155.520
set NOTCH_X      127.872
set NOTCH_Y       77.760
set CORE_MARGIN  {2.16 2.16 3.456 3.456}

set die_width  [um [expr {$CORE_WIDTH + 6.912}]]
set die_height [um [expr {$CORE_HEIGHT + 4.32}]]
set die_notch_x [um [expr {$NOTCH_X + 6.912}]]
set die_notch_y [um [expr {$NOTCH_Y + 4.32}]]
set DIE_OUTLINE [list \
  0 0  $die_width 0  $die_width $die_notch_y  $die_notch_x $die_notch_y \
  $die_notch_x $die_height  0 $die_height]
set CORE_OUTLINE [list \
  0 0  $CORE_WIDTH 0  $CORE_WIDTH $NOTCH_Y  $NOTCH_X $NOTCH_Y \
  $NOTCH_X $CORE_HEIGHT  0 $CORE_HEIGHT]

# The partition's rectangle, sized by config_rob_upper.tcl, stands on the
# control region at the west end and reaches the north edge. The control
# region below it takes the south-west corner, so that its nets leave east
# into the open LSQ region. Above the partition, every net between the
# control region and the rest had to pass under the payload row past the
# partition's corner, and the router circled there (SR32).
set PARTITION_WIDTH   27.648
set PARTITION_HEIGHT 120.960
set control_height [um [expr {$CORE_HEIGHT - $PARTITION_HEIGHT}]]

# Regions: name, boxes, units, and whether the region is fenced. The clamps
# are fenced at the partition's east edge, beside its pins, so that every
# partition output is clamped within a few microns of its pin. The ROB and
# LSQ boundary west of the notch lies where the LSQ's share of the cells
# fills its part as the ROB's fills its own. The ROB region takes the strip
# between the boundary and the fence where the fence starts above it.
set fence_east   [um [expr {$PARTITION_WIDTH + 6.912}]]
set fence_low    [um [expr {$control_height + 43.2}]]
set LSQ_BOUNDARY 77.760
set REGIONS [list \
  [list control [list [list 0 0 $PARTITION_WIDTH $control_height]] \
     {u_ctl_regs.* u_power_ctl.* u_core_reset.* u_ctl_reset.* u_pwr_sync.*} plan] \
  [list clamps [list [list $PARTITION_WIDTH $fence_low $fence_east $CORE_HEIGHT]] \
     {u_iso.* u_clamp_scan.*} fence] \
  [list rob [list [list $fence_east $LSQ_BOUNDARY $NOTCH_X $CORE_HEIGHT]] \
     {u_dispatch.* u_status.* u_row_pc.* u_commit.* u_fault_log.*} plan] \
  [list lsq [list [list $PARTITION_WIDTH 0 $NOTCH_X $LSQ_BOUNDARY] \
                  [list $NOTCH_X 0 $CORE_WIDTH $NOTCH_Y]] \
     {u_load_queue.* u_store_queue.* u_store_data.* u_mbist.*} plan]]
if {$fence_low > $LSQ_BOUNDARY} {
  set rob_strip [list $PARTITION_WIDTH $LSQ_BOUNDARY $fence_east $fence_low]
  lset REGIONS 2 1 end+1 $rob_strip
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition stands on the control region, on the core's grid.
set BLOCK_PLACEMENT [list [list rob_upper [list 0 $control_height] R0]]

# Each entry: master, first and last macro in name order, lower-left corner,
# then steps and orientations taken in turn. A register file has every
# signal pin on its west edge (M4), mirrored (MY) on its east edge, and its
# pins face a channel where the logic on them is placed.
#
# The eight lower payload macros stand in a row under the north edge of the
# ROB region, between the dispatch and commit ports and the commit logic.
# The row starts 2.21 um east of the clamps' fence, and every macro faces
# west, at the widest step that keeps the last 2 um clear of the notch. The
# logic on the first macro's pins lies west and south of it, towards the
# partition, and a first macro that faced east was judged against it by the
# floorplan check.
# The two fault-log macros stand at the south-east corner of the ROB region,
# below the writeback pins and next to the LSQ, whose faults they log too.
# The six store-data macros stand on the south edge under the notch, next to
# the load and store pipes' pins. Store pipe 0's three face east and store
# pipe 1's three face west, so that each trio faces the forwarding and drain
# logic between them, which the two share in a wider channel.
#
# Pins must keep off the M5 track nearest their outer edge. An unmirrored
# macro stands 0.006 um east of an M5 track, a mirrored 32x46 0.012 um and a
# mirrored 64x64 0.036 um, and offsets and steps in whole multiples of
# 0.432 um keep that and the 0.054 um sites. A mirrored 128x64 is never
# used: its M4 supply stripes stop 0.048 um short of its pin edge, and one
# such macro left 322 router markers there.
proc steps_of {length} { expr {floor($length / 0.432 + 1e-6) * 0.432} }

set payload_first  [um [expr {$fence_east + 2.214}]]
set payload_step   [um [steps_of [expr {($NOTCH_X - 2.0 - 6.080 - $payload_first) / 7}]]]
set payload_y      [um [expr {$CORE_HEIGHT - 17.820}]]
set fault_log_x    [um [expr {$NOTCH_X - 27.162}]]
set fault_log_y    [um [expr {$LSQ_BOUNDARY + 1.620}]]
set store_step     [um [steps_of [expr {($CORE_WIDTH - $NOTCH_X) / 6}]]]
set store_east     [um [expr {$NOTCH_X - 1.404}]]
set store_west     [um [expr {$CORE_WIDTH - 9.450 - 2 * $store_step}]]
set MACRO_COLUMNS [list \
  [list fakeregfile_32x46  0 7 [list $payload_first $payload_y]  [list [list $payload_step 0]] {R0}] \
  [list fakeregfile_128x64 0 1 [list $fault_log_x $fault_log_y]   {{17.712 0}} {R0}] \
  [list fakeregfile_64x64  0 2 [list $store_east 5.94]            [list [list $store_step 0]] {MY}] \
  [list fakeregfile_64x64  3 5 [list $store_west 5.94]            [list [list $store_step 0]] {R0}]]

# The store-data macros stand 5.94 um above the core's south edge, so that
# the port buffers of the load and store pipes' pins below them have rows of
# their own below the macros and their wires tracks there on M2 to M6.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Groups: patterns, then segments of the die's edge (side the pins face, the
# edge's line, from, to), in die coordinates. Every segment ends at least
# 2.16 um short of a corner of the die, where the pins of two edges would
# meet. The north edge carries pins east of the clamps' fence only, since
# the partition below it is closed to the top's wires. Writeback pins keep
# above the fault-log macros on the notch's west edge.
set PIN_GROUPS [list \
  [list {core_clk ctl_clk core_rst_n ctl_rst_n axi_* pwr_* scan_* test_*} \
     [list [list west 0 2.16 [um [expr {$control_height + 2.16}]]]]] \
  [list {cmt_* disp_*} \
     [list [list north $die_height [um [expr {$fence_east + 3.456}]] [um [expr {$die_notch_x - 3.456}]]]]] \
  [list {wb_*} \
     [list [list east $die_notch_x [um [expr {$fault_log_y + 33.6 + 4.32}]] [um [expr {$die_height - 4.32}]]] \
           [list north $die_notch_y [um [expr {$die_notch_x + 4.32}]] [um [expr {$die_width - 55.744}]]]]] \
  [list {ld_* st_*} \
     [list [list south 0 [um [expr {$PARTITION_WIDTH + 3.456}]] [um [expr {$die_width - 3.456}]]]]]]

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
# The horizontal straps keep the partition's lines where it stands on the
# control region, 25.92 um up: the top's M6 straps there ended beside the
# partition's M6 pins, 4.32 um off its own straps' lines, and left 139
# router markers along its east edge (SR33).
set m6_offset [um [expr {fmod(0.513 + $control_height, 5.4)}]]
set m8_offset [um [expr {fmod(2.0 + $control_height, 5.4)}]]
set CORE_STRAPS [list \
  {M5 0.120 0.072  5.400 0.300} \
  [list M6 0.288 0.096  5.400 $m6_offset] \
  {M7 0.544 0.160 10.800 1.000} \
  [list M8 1.600 1.100  5.400 $m8_offset] \
  {M9 2.000 1.000 6.000 2.000}]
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

# Bumps at a 50 um pitch for each rail, VSS halfway between those of VDD,
# and VDD_SW on the VDD sites over the partition. A bump's 16 um pad must
# lie over its rail's straps, so the lattice puts three VDD_SW pads on the
# partition, the first 1 um inside its south edge, where the VSS pads
# between them clear the notch's south edge, and its columns
# stand at x = 9 um for VDD and VDD_SW and at x = 34 um for VSS, where the
# pads clear the notch and a VDD column stands 24 um from the east edge.
# The first VSS column's pads reach 1.65 um over the partition, where the
# partition's own VSS straps lie.
set BUMP_PITCH  50.0
set vdd_y       [um [expr {fmod($control_height + 9.0, $BUMP_PITCH)}]]
set vss_y       [um [expr {fmod($vdd_y + $BUMP_PITCH / 2, $BUMP_PITCH)}]]
set upper_box   [list 0 $control_height $PARTITION_WIDTH $CORE_HEIGHT]
set south_box   [list $PARTITION_WIDTH 0 $CORE_WIDTH $NOTCH_Y]
set north_box   [list $PARTITION_WIDTH $NOTCH_Y $NOTCH_X $CORE_HEIGHT]
set BUMP_ARRAYS [list \
  [list VDD     9 $vdd_y [list $south_box $north_box]] \
  [list VSS    34 $vss_y [list $south_box $north_box]] \
  [list VDD_SW  9 $vdd_y [list $upper_box]]]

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
set PLACE_ROUTABILITY 0
set SETUP_MARGIN      0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set PICTURE_WIDTH  1200
