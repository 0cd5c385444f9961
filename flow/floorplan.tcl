# ============================================================================
# floorplan.tcl   Die, rows, tracks and placement regions
# ============================================================================
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Floorplan grid
# ----------------------------------------------------------------------------
# Every edge of the core and of a region lies on a point that is at once on a
# row (0.27 um), a site (0.054 um) and a track of M4 to M7 (0.048 and 0.064
# um), counted from the core's origin. The common steps are 1.728 um in x and
# 8.64 um in y.
set grid_x 1.728
set grid_y 8.64

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

proc check_grid {what points} {
  global grid_x grid_y
  foreach {x y} $points {
    if {![on_grid $x $grid_x] || ![on_grid $y $grid_y]} {
      error "$what: corner ($x, $y) is off the floorplan grid"
    }
  }
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
set core_x [lindex $CORE_MARGIN 2]
set core_y [lindex $CORE_MARGIN 0]

set core_points {}
foreach {x y} $CORE_OUTLINE {
  lappend core_points [expr {$x + $core_x}] [expr {$y + $core_y}]
}
check_grid "core" $CORE_OUTLINE
foreach region $REGIONS {
  lassign $region name boxes patterns kind
  foreach box $boxes { check_grid "region $name" $box }
}

initialize_floorplan -die_area $DIE_OUTLINE -core_area $core_points \
  -site asap7sc7p5t

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
# M1 to M3 keep the kit's offsets, which match the cells' pins. M4 to M9 start
# at the core's origin, so that region edges and macro pins fall on tracks.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

foreach {layer pitch} {M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.080 M9 0.080} {
  set x_offset [expr {fmod($core_x, $pitch)}]
  set y_offset [expr {fmod($core_y, $pitch)}]
  make_tracks $layer -x_offset $x_offset -x_pitch $pitch \
    -y_offset $y_offset -y_pitch $pitch
}

# ----------------------------------------------------------------------------
# Fenced regions
# ----------------------------------------------------------------------------
# Regions of the plan hold their units by the placement of macros and pins
# alone; a fence is closed to every other cell, also to the unnamed logic
# between a unit's registers, so only small groups that must stand in one
# place are fenced.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach region $REGIONS {
  lassign $region name boxes patterns kind
  if {$kind ne "fence"} { continue }
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $db_region \
      [expr {round(($x1 + $core_x) * $dbu)}] [expr {round(($y1 + $core_y) * $dbu)}] \
      [expr {round(($x2 + $core_x) * $dbu)}] [expr {round(($y2 + $core_y) * $dbu)}]
  }

  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst isBlock]} { continue }
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $db_region addInst $inst
        incr members
        break
      }
    }
  }
  puts "Fenced region $name: $members cells"
}

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
# Boxes in core coordinates, on rows and sites, kept free of cells, where a
# level's settings name any.
if {[info exists PLACEMENT_BLOCKAGES]} {
  foreach box $PLACEMENT_BLOCKAGES {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block \
      [expr {round(($x1 + $core_x) * $dbu)}] [expr {round(($y1 + $core_y) * $dbu)}] \
      [expr {round(($x2 + $core_x) * $dbu)}] [expr {round(($y2 + $core_y) * $dbu)}]
    puts "Placement blockage from ($x1, $y1) to ($x2, $y2)"
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
report_design_area
save_stage
