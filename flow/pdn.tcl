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
  lassign $strap layer width spacing pitch offset count
  set limit [expr {$count eq "" ? {} : [list -number_of_straps $count]}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -nets [list $POWER_NET $GROUND_NET] {*}$limit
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
# The register files draw their current through eleven or more M4 stripes
# of each supply, which the core's M5 straps cross only once or twice. Their
# own grid puts straps over them at a finer pitch, joined to the stripes
# below and to the core's straps above. The grid's halo stays inside the
# rows' halo, so that the core's straps still reach the rails of the rows
# next to the macros.
# A level whose settings give none keeps the plain M4 to M5 joins.
if {![info exists MACRO_STRAPS]} {
  set MACRO_STRAPS   {}
  set MACRO_CONNECTS {{M4 M5 {}}}
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo 0.1
foreach strap $MACRO_STRAPS {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -nets [list $POWER_NET $GROUND_NET]
}
foreach connect $MACRO_CONNECTS {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid sram -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid sram -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# A partition's own grid ends in pins on its top supply layer; the top joins
# it there with straps of the partition's rail and ground. Its straps reach
# just past its edge and are left untrimmed, so that its ground straps run on
# into the core's, which share their pitch.
foreach grid $BLOCK_GRIDS {
  lassign $grid name inst_pattern nets straps connects
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $inst_pattern \
    -halo -0.2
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

pdngen -skip_trim

# ----------------------------------------------------------------------------
# Straps and supply pins inside the die
# ----------------------------------------------------------------------------
# pdngen runs straps half a rail past the core, which is the die in a
# partition. A strap end past the die with no via of its net on it is cut
# back to the die, and the supply pins with it. Ends under a rail's via
# stack stay, since cutting them leaves the stack's pads outside alone.
set die [$block getDieArea]

proc inside_die {box} {
  global die
  list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
       [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}

proc same_box {box rect} {
  expr {$rect eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
}

proc via_past_die {vias layer rect} {
  global die
  lassign $rect x1 y1 x2 y2
  foreach via $vias {
    lassign $via via_layers vx1 vy1 vx2 vy2
    if {$layer ni $via_layers} { continue }
    if {$vx2 < $x1 || $vx1 > $x2 || $vy2 < $y1 || $vy1 > $y2} { continue }
    if {$vx1 < [$die xMin] || $vy1 < [$die yMin] || $vx2 > [$die xMax] || $vy2 > [$die yMax]} {
      return 1
    }
  }
  return 0
}

set clipped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via_layers {}
      foreach shape [$box getViaBoxes] {
        lappend via_layers [[$shape getTechLayer] getName]
      }
      lappend vias [list $via_layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      set inside [inside_die $box]
      if {[same_box $box $inside]} { continue }
      if {[via_past_die $vias [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { continue }
      odb::dbSBox_create $swire $layer {*}$inside [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set inside [inside_die $box]
        if {[same_box $box $inside]} { continue }
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$inside
        incr clipped
      }
    }
  }
}
puts "Supply shapes cut back to the die: $clipped"

# ----------------------------------------------------------------------------
# Joins across a partition's edge
# ----------------------------------------------------------------------------
# The core's straps stop a spacing short of a partition grid's straps of the
# same net and line. Each such gap under 2 um is closed by a piece of strap,
# so that the partition's ground joins the top's.
proc strap_pieces {net layer} {
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pieces
}

set joins 0
foreach grid $BLOCK_GRIDS {
  lassign $grid name inst_pattern nets straps connects
  foreach net_name $nets {
    set net [$block findNet $net_name]
    foreach strap $straps {
      set layer_name [lindex $strap 0]
      set layer [[$block getTech] findLayer $layer_name]
      set pieces [strap_pieces $net $layer_name]
      set joining {}
      foreach first $pieces {
        lassign $first ax1 ay1 ax2 ay2
        foreach second $pieces {
          lassign $second bx1 by1 bx2 by2
          if {$ay1 == $by1 && $ay2 == $by2 && $bx1 > $ax2 && $bx1 - $ax2 < 2 * $dbu} {
            lappend joining [list $ax2 $ay1 $bx1 $ay2]
          } elseif {$ax1 == $bx1 && $ax2 == $bx2 && $by1 > $ay2 && $by1 - $ay2 < 2 * $dbu} {
            lappend joining [list $ax1 $ay2 $ax2 $by1]
          }
        }
      }
      if {[llength $joining] == 0} { continue }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach piece $joining {
        lassign $piece x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
        incr joins
      }
    }
  }
}
puts "Strap joins across partition edges: $joins"
# VDD_SW reaches no cell of the top, only the partition's pins, so the check
# covers the top's own rail and ground.
check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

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
