# ============================================================================
# scan.tcl   Swap of every flop for its scan twin
# ============================================================================
source flow/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same threshold voltage: same D, CLK and QN,
# with SE on scan_en. The scan inputs are joined into chains after global
# placement. Synchronizer flops keep their plain cells, so that no chain runs
# through a synchronizer.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    continue
  }
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern [$inst getName]]} { set excluded 1; break }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin for $name"
  }

  # The twin has two pins more, so the flop is made anew under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Flops without a twin
# ----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] &&
      ![string match SDFH* [$master getName]] &&
      ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"
puts "Flops outside scan: [llength $plain]"
foreach line [lrange $plain 0 49] { puts "  $line" }

save_stage
