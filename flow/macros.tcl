# ============================================================================
# macros.tcl   Macro and partition placement from the data flow
# ============================================================================
source flow/setup.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
foreach placement $BLOCK_PLACEMENT {
  lassign $placement master corner orient
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    lassign $corner x y
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
    $inst setPlacementStatus FIRM
    puts "Partition [$inst getName] at ($x, $y) $orient"
  }
}

# ----------------------------------------------------------------------------
# Macro rows and columns
# ----------------------------------------------------------------------------
# Macros of one master are taken in name order, which is the order of their
# slot column or pipe pair, and steps and orientations are used in turn. A
# lower-left corner 1.62 um above a row boundary, stepped by whole multiples
# of 2.16 um in y, keeps every pin on an M4 track.
foreach column $MACRO_COLUMNS {
  lassign $column master first last corner steps orients
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] <= $last} {
    error "$master: [llength $names] instances, the floorplan places up to index $last"
  }

  lassign $corner x y
  set index 0
  foreach name [lrange $names $first $last] {
    set orient [lindex $orients [expr {$index % [llength $orients]}]]
    lassign [lindex $steps [expr {$index % [llength $steps]}]] dx dy
    place_macro -macro_name $name -orientation $orient -exact \
      -location [list [expr {$x + $origin_x}] [expr {$y + $origin_y}]]
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "Macro %-40s %8.3f %8.3f %s" $name $x $y $orient]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Unplaced macros
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "Macro [$inst getName] has no place in the floorplan"
  }
}

save_stage
