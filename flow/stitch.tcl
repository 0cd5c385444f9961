# ============================================================================
# stitch.tcl   Scan chains stitched by location after global placement
# ============================================================================
# Sourced by place.tcl once the flops have places.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to a port.
proc clock_port {iterm} {
  global block
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set port [clock_port [$inst findITerm CLK]]
  dict lappend flops $port $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Flops of one clock are cut into as many vertical stripes as the clock has
# chains, by x, and each stripe is walked by y. The first flop of a chain
# takes scan_in, each next one the QN of the flop before, and scan_out takes
# the last QN in place of the constant that the RTL ties it to.
foreach chain_set $SCAN_CHAINS {
  lassign $chain_set clock first count
  if {![dict exists $flops $clock]} {
    puts "Warning: no scan flops on clock $clock, chains $first to [expr {$first + $count - 1}] left open"
    continue
  }
  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    lappend members [list $x $y $inst]
  }
  set members [lsort -integer -index 0 $members]
  set total [llength $members]
  set length [expr {int(ceil(double($total) / $count))}]
  if {$length > 1000} {
    error "Clock $clock: $total flops need chains of $length, over 1,000"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {$chain % 2} {
      set stripe [lsort -integer -decreasing -index 1 $stripe]
    } else {
      set stripe [lsort -integer -index 1 $stripe]
    }
    set index [expr {$first + $chain}]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "Chain $index has no scan_in or scan_out port"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach member $stripe {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The tie cell that held scan_out goes with its net.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      $scan_out disconnect
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous
    puts "Scan chain $index: [llength $stripe] flops on $clock"
  }
  dict unset flops $clock
}

dict for {clock left} $flops {
  puts "Scan flops on no chain: [llength $left] on clock '$clock'"
}
