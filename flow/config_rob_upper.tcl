# ============================================================================
# config_rob_upper.tcl   Flow settings of the rob_upper partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set MACRO_MASTERS {fakeregfile_32x46}
set BLOCK_VIEWS   {}
set DONT_USE      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* CKINV* CKBUF*}
set KEEP_CELLS    {}
set KEEP_NETS     {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partition's core is its die, so that its origin lands on the top's
# placement and track grid. Sizes are in microns on the 1.728 by 8.64 um
# grid of the floorplan. The height is the least on the grid that holds
# three VDD_SW bump pads of 16 um at the 50 um pitch, and leaves the control
# region its room below the partition in the top's 62% outline. The width
# is set by routing, not by the cells, which fill the rectangle to 54%: at
# 24.192 and 25.92 um the strip between the east macro column and the pins
# overflowed or left hundreds of router markers (runs UR27 to UR29).
set DIE_OUTLINE   {0 0 27.648 0 27.648 120.96 0 120.96}
set CORE_MARGIN   {0 0 0 0}
set CORE_OUTLINE  {0 0 27.648 0 27.648 120.96 0 120.96}
set REGIONS       {}
set BLOCK_PLACEMENT {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Two columns of four payload macros at the west edge, slot columns 0 to 3
# and 4 to 7 in name order, pins facing east to the partition's logic and
# pins. They stand level with the pins (y = 51.84 um and up), so that the 736
# payload pins run straight across to them, and the status logic takes the
# rows below. The channel between the columns carries the west column's pins
# over the east column on M5 and up. Each entry: master, first and last
# macro in name order, lower-left corner, steps and orientations taken in
# turn.
set MACRO_COLUMNS {
  {fakeregfile_32x46 0 3 {0.0   44.82} {{0 19.44}} {MY}}
  {fakeregfile_32x46 4 7 {9.504 44.82} {{0 19.44}} {MY}}
}

# The halo in x lets the rows beside a macro column reach the core's nearest
# M5 straps. At 1.08 um the rows east of the east column began just past a
# VDD_SW strap, and their rails hung 5.2 um from the next one.
set MACRO_HALO    {0.756 0.54}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin lies on the east edge facing the ROB region, level with the
# macros, and the range ends 4.32 um short of the north-east corner.
set PIN_GROUPS {
  {{*} {{east 27.648 51.84 116.64}}}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The partition's rail is VDD_SW. Its grid ends on M7, where its pins are,
# and leaves M8 and M9 to the top.
set POWER_NET            VDD_SW
set GROUND_NET           VSS
set SECONDARY_POWER_NETS {}
set BLOCK_SUPPLIES       {}
set BLOCK_GRIDS          {}
set GRID_PIN_LAYERS      {M7}

# Straps: layer, width, spacing, pitch, offset from the core's origin and,
# where given, how many. The M7 pitch is half the macro columns' step of
# 9.504 um, so that a pair of M7 straps, which are the partition's pins,
# stands over the middle of each register file. Every 10.8 um the west
# column's macros drew their current along 5 um of M6 from one strap at
# their west edge. A sixth M5 pair at the same pitch would stand 0.35 um
# from the pins on the east edge, and its vias' M4 pads left 432 router
# markers against them. Moved 0.24 um east, every M5 strap left 3,290
# markers over the east macro column. The fifth pair stands at 24.6 um
# instead of 21.9 um, so that the rails of the port buffers by the east
# edge reach a strap within 3 um, not 5.5 um. A pair added at 25.8 um,
# with the fifth kept, left 652 markers between it and the pins.
set CORE_STRAPS {
  {M5 0.120 0.072  5.400 0.300 4}
  {M5 0.120 0.072  5.400 24.600 1}
  {M6 0.288 0.096  5.400 0.513}
  {M7 0.544 0.160  4.752 2.416}
}
set CORE_CONNECTS {
  {M1 M2 {}}
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 0.078}
}

# Straps over each register file, from its own origin. M5 straps every
# 1.08 um cross each of its M4 supply stripes six times for each rail. M6
# straps every 2.7 um join them to the M7 straps above. The core's M6
# straps, 5.4 um apart, fell on the lower edge of some macros and joined
# none of their M5 straps there. M5 straps 0.216 um wide or every 0.54 um
# left thousands of router markers, and M6 straps every 1.8 um, or M7
# straps every 2.376 um, overflowed the global route over the east column.
set MACRO_STRAPS {
  {M5 0.120 0.072 1.080 0.300}
  {M6 0.288 0.096 2.700 0.600}
}
set MACRO_CONNECTS {
  {M4 M5 {}}
  {M5 M6 {}}
  {M6 M7 0.078}
}

# Three VDD_SW bumps on the top's VDD sites, the first pad 1 um inside the
# partition's south edge. The top's VSS bumps stand east of the partition.
# The partition's own drop is fed over its pins, so its map lists VSS at
# the sites between the VDD_SW bumps only to name the rail.
set BUMP_PITCH  50.0
set BUMP_ARRAYS {
  {VDD_SW 9 9.0  {{0 0 27.648 120.96}}}
  {VSS    9 34.0 {{0 0 27.648 120.96}}}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains by clock port: clock, first chain, number of chains
set SCAN_CHAINS   {{clk 0 6}}
set SCAN_EXCLUDE  {}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Placement repair aims 20 ps past zero. The commit loop's crossing
# (head_row_hot to head_valid, 223 ps from pin to pin) lost 4 to 8 ps to
# routing behind a buffer on every port, and came out at -3.1 ps without it.
set PLACE_DENSITY  0.70
set SETUP_MARGIN   20

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set PICTURE_WIDTH  300
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
