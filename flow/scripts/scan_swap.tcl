# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace every DFFHQN flop with its SDFH scan twin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

# ============================================================================
# Swap
# ============================================================================

# odb swaps masters only between cells with the same pins, so each flop is
# rebuilt under its own name (equivalence checking matches registers by name).
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no SDFH${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name        [$inst getName]
  set status      [$inst getPlacementStatus]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status

  # SI follows D until the chains are stitched after global placement
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]

  dict incr swapped "[$master getName] -> [$scan_master getName]"
}

# ============================================================================
# Report
# ============================================================================

puts "Scan swap"
set total 0
dict for {pair count} $swapped {
  puts [format "  %-50s %6d" $pair $count]
  incr total $count
}
puts [format "  %-50s %6d" "flops swapped" $total]

set left [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SI] eq "NULL"
      && ![string match ICG* [$master getName]]} {
    dict incr left [$master getName]
  }
}
dict for {name count} $left {
  utl::warn FLW 903 "$count instances of $name have no scan twin and stay out of the chains"
}
