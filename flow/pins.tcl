# ============================================================================
# pins.tcl   Port placement by interface prefix
# ============================================================================
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Pin slots
# ----------------------------------------------------------------------------
# Pins on east and west edges use M4 and M6, those on north and south edges
# M5 and M7. Slots lie every second track of each layer, counted from the
# core's origin like the tracks themselves.
set edge_layers {
  east  {M4 0.048 M6 0.064}
  west  {M4 0.048 M6 0.064}
  north {M5 0.048 M7 0.064}
  south {M5 0.048 M7 0.064}
}

proc edge_slots {side line from to} {
  global edge_layers origin_x origin_y
  set origin [expr {$side in {east west} ? $origin_y : $origin_x}]
  set slots {}
  foreach {layer pitch} [dict get $edge_layers $side] {
    set blocked [supply_spans $side $line $layer]
    set step [expr {2 * $pitch}]
    set first [expr {$origin + ceil(($from + 0.2 - $origin) / $step) * $step}]
    for {set at $first} {$at <= $to - 0.2} {set at [expr {$at + $step}]} {
      set free 1
      foreach span $blocked {
        if {$at > [lindex $span 0] && $at < [lindex $span 1]} { set free 0; break }
      }
      if {$free} { lappend slots [list $at $layer] }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Where the power grid runs out to the die's edge on a pin layer (a
# partition's core is its die), pins keep clear of its straps by the spacing
# that a wire wider than 0.033 um asks of its neighbours (0.072 um), plus
# half a pin.
proc supply_spans {side line layer} {
  global block dbu
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
        if {$side in {east west}} {
          set near [expr {abs([$box xMax] / double($dbu) - $line) < 1.0 ||
                          abs([$box xMin] / double($dbu) - $line) < 1.0}]
          set low  [expr {[$box yMin] / double($dbu) - 0.12}]
          set high [expr {[$box yMax] / double($dbu) + 0.12}]
        } else {
          set near [expr {abs([$box yMax] / double($dbu) - $line) < 1.0 ||
                          abs([$box yMin] / double($dbu) - $line) < 1.0}]
          set low  [expr {[$box xMin] / double($dbu) - 0.12}]
          set high [expr {[$box xMax] / double($dbu) + 0.12}]
        }
        if {$near} { lappend spans [list $low $high] }
      }
    }
  }
  return $spans
}

# An edge inside the die's bounding box is an edge of the notch. Its pins
# stand NOTCH_PIN_INSET inside the die, signed towards the die's inside.
set die [$block getDieArea]
proc notch_inset {side line} {
  global die dbu NOTCH_PIN_INSET
  if {![info exists NOTCH_PIN_INSET]} { return 0.0 }
  switch $side {
    east  { set inner [expr {$line < [$die xMax] / double($dbu) - 1e-6}]; set sign  1 }
    north { set inner [expr {$line < [$die yMax] / double($dbu) - 1e-6}]; set sign  1 }
    west  { set inner [expr {$line > [$die xMin] / double($dbu) + 1e-6}]; set sign -1 }
    south { set inner [expr {$line > [$die yMin] / double($dbu) + 1e-6}]; set sign -1 }
  }
  expr {$inner ? $sign * $NOTCH_PIN_INSET : 0.0}
}

# Each pin reaches 0.4 um in from its edge. The die is a polygon, so pins are
# drawn at their place on the notch's edges rather than pushed to the outline's
# bounding box.
set pin_length 0.4
set pin_widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# ----------------------------------------------------------------------------
# Ports by prefix
# ----------------------------------------------------------------------------
# Each group takes the ports that match its patterns and no earlier group. Its
# ports are spread evenly over its segments of the die's edge in name order,
# so that the bits of a bus stay side by side.
set taken {}
foreach group $PIN_GROUPS {
  lassign $group patterns segments

  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $taken $name]} { continue }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ports $name
        dict set taken $name 1
        break
      }
    }
  }
  set ports [lsort -dictionary $ports]
  if {[llength $ports] == 0} {
    puts "Pin group $patterns: no ports"
    continue
  }

  set slots {}
  foreach segment $segments {
    lassign $segment side line from to
    foreach slot [edge_slots $side $line $from $to] {
      lappend slots [concat $side $line $slot]
    }
  }
  set count [llength $ports]
  if {[llength $slots] < $count} {
    error "Pin group $patterns: $count ports for [llength $slots] slots"
  }

  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step)}]] side line at layer
    set width [dict get $pin_widths $layer]
    set line [expr {$line - [notch_inset $side $line]}]
    switch $side {
      east  { set location [list [expr {$line - $pin_length / 2}] $at]; set size [list $pin_length $width] }
      west  { set location [list [expr {$line + $pin_length / 2}] $at]; set size [list $pin_length $width] }
      north { set location [list $at [expr {$line - $pin_length / 2}]]; set size [list $width $pin_length] }
      south { set location [list $at [expr {$line + $pin_length / 2}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
  }
  puts [format "Pin group %-24s %5d ports on %5d slots" $patterns $count [llength $slots]]
}

# ----------------------------------------------------------------------------
# Ports left over
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $taken $name]} {
    error "Port $name belongs to no pin group"
  }
}

save_stage
