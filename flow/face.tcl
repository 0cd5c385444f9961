# ============================================================================
# face.tcl   Macros turned to face the logic on their pins
# ============================================================================
# Sourced by place.tcl after a first global placement. A register file has
# its pins on one edge only; where most of the cells on its nets have settled
# on the other side, the macro is mirrored in place, so its pins face them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set turned 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeregfile_* [$master getName]]} { continue }

  set sum_x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} { continue }
    if {[llength [$net getITerms]] > 64} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} { continue }
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      incr count
    }
  }
  if {$count == 0} { continue }

  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set logic_east [expr {$sum_x / $count > $centre}]
  set orient [$inst getOrient]
  set pins_east [expr {$orient in {MY R180}}]
  if {$logic_east == $pins_east} { continue }

  set turn [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation $turn -exact \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] turned from $orient to $turn"
  incr turned
}
puts "Macros turned to their logic: $turned"
