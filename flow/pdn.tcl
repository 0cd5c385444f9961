# ============================================================================
# pdn.tcl   Taps, power grid and bump positions
# ============================================================================
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $MACRO_HALO 0] -halo_width_y [lindex $MACRO_HALO 1]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
connect_supplies

if {$SECONDARY_POWER_NETS eq ""} {
  set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET
} else {
  set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET \
    -secondary_power $SECONDARY_POWER_NETS
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Straps start at the core's origin, as the tracks do, so that a partition's
# grid and the top's line up where the partition is placed.
define_pdn_grid -name core -voltage_domains CORE -pins $GRID_PIN_LAYERS
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $CORE_STRAPS {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -nets [list $POWER_NET $GROUND_NET]
}
foreach connect $CORE_CONNECTS {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The register files have their supply pins on M4 under the core's M5 straps,
# which pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo $MACRO_HALO
add_pdn_connect -grid sram -layers {M4 M5}

# A partition's own grid ends in pins on its top supply layer; the top joins
# it there with straps of the partition's rail and ground.
foreach grid $BLOCK_GRIDS {
  lassign $grid name inst_pattern nets straps connects
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $inst_pattern
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset -nets $nets
  }
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail is fed from bumps at a 50 um pitch, which the drop analysis takes
# as its sources. A bump counts only where its rail has straps below it.
set bumps [open $::env(FLOW_OUT)/bumps.csv w]
puts $bumps "net,x_um,y_um"
foreach rail $BUMP_ARRAYS {
  lassign $rail net first_x first_y boxes
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x $first_x} {$x <= $x2} {set x [expr {$x + $BUMP_PITCH}]} {
      for {set y $first_y} {$y <= $y2} {set y [expr {$y + $BUMP_PITCH}]} {
        if {$x < $x1 || $y < $y1} { continue }
        puts $bumps [format "%s,%.3f,%.3f" $net [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
      }
    }
  }
}
close $bumps

save_stage
