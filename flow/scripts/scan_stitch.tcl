# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Stitch scan chains by placement, one clock per chain
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]

# ============================================================================
# Chain plan
# ============================================================================

# Clock port      First chain   Chains
set chain_plan {
  clk             0             15
  ring_clk        15            1
}

# ============================================================================
# Clock of each scan flop
# ============================================================================

# Input port behind a net, through buffers, inverters and clock gates (CLK
# side). An odd number of inverters on the way marks the clock as inverted.
proc driving_port {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst   [$driver getInst]
    set inputs [input_pins $inst]
    set clocks {}
    foreach pin $inputs {
      if {[$pin getSigType] eq "CLOCK"} {
        lappend clocks $pin
      }
    }
    if {[llength $clocks] == 1} {
      set net [[lindex $clocks 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
  }
  return {}
}

proc clock_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {![info exists ::driving_port_of($name)]} {
    set ::driving_port_of($name) [driving_port $net]
  }
  return $::driving_port_of($name)
}

# Scan flops by clock
array unset ::driving_port_of
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock [clock_of [$inst findITerm CLK]]
  if {[llength $clock] != 2 || [lindex $clock 1]} {
    utl::error FLW 911 "[$inst getName]: clock traces to no port or is inverted ($clock)"
  }
  if {[lindex [clock_of [$inst findITerm SE]] 0] ne "scan_en"} {
    utl::error FLW 912 "[$inst getName]: SE is not driven by scan_en"
  }
  set box [$inst getBBox]
  dict lappend domains [lindex $clock 0] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every clock gate on the way must be open while shifting
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {[$inst findITerm GCLK] ne "NULL" && [lindex [clock_of $enable] 0] ne "scan_en"} {
    utl::error FLW 913 "clock gate [$inst getName]: SE is not driven by scan_en"
  }
}

# ============================================================================
# Order by location
# ============================================================================

# Flops are cut into one region a chain (columns, then rows, sized to within
# one flop of each other), and each region is walked in an even number of
# vertical strips, up and down, so that a chain starts and ends at its
# south edge, close to the scan pins.
proc sort_by {flops field {order -increasing}} {
  lsort -integer $order -index $field $flops
}

proc extent {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  list [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}] \
       [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc serpentine {flops} {
  set count [llength $flops]
  lassign [extent $flops] width height
  set strips [expr {2 * max(1, round(sqrt($count * $width / (3.0 * $height)) / 2))}]

  set ordered {}
  set flops [sort_by $flops 1]
  for {set i 0} {$i < $strips} {incr i} {
    set first [expr {$i * $count / $strips}]
    set last  [expr {($i + 1) * $count / $strips - 1}]
    set order [expr {$i % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[sort_by [lrange $flops $first $last] 2 $order]
  }
  return $ordered
}

proc split_chains {flops chains} {
  set count [llength $flops]
  set sizes {}
  for {set i 0} {$i < $chains} {incr i} {
    lappend sizes [expr {$count / $chains + ($i < $count % $chains)}]
  }

  # Regions as close to square as the chain count allows
  lassign [extent $flops] width height
  set best {}
  for {set columns 1} {$columns <= $chains} {incr columns} {
    if {$chains % $columns} {
      continue
    }
    set rows [expr {$chains / $columns}]
    set skew [expr {abs(log(($width / $columns) / ($height / $rows)))}]
    if {$best eq "" || $skew < [lindex $best 0]} {
      set best [list $skew $columns $rows]
    }
  }
  lassign $best -> columns rows

  set result {}
  set flops [sort_by $flops 1]
  set start 0
  for {set c 0} {$c < $columns} {incr c} {
    set column_sizes [lrange $sizes [expr {$c * $rows}] [expr {($c + 1) * $rows - 1}]]
    set column_count [tcl::mathop::+ {*}$column_sizes]
    set column [sort_by [lrange $flops $start [expr {$start + $column_count - 1}]] 2]
    incr start $column_count
    set row_start 0
    foreach size $column_sizes {
      lappend result [serpentine [lrange $column $row_start [expr {$row_start + $size - 1}]]]
      incr row_start $size
    }
  }
  return $result
}

set chains [dict create]
set planned [lmap {clock first count} $chain_plan {set clock}]
dict for {clock flops} $domains {
  if {$clock ni $planned} {
    utl::error FLW 914 "[llength $flops] scan flops on $clock, which has no chain"
  }
}
foreach {clock first count} $chain_plan {
  if {![dict exists $domains $clock]} {
    utl::error FLW 915 "no scan flop on $clock"
  }
  set index $first
  foreach chain [split_chains [dict get $domains $clock] $count] {
    dict set chains $index [list $clock [place_first_stages $chain]]
    incr index
  }
}

# ============================================================================
# Stitch
# ============================================================================

# The RTL ties scan_out low. The tie cell and any buffers that only served
# that port are removed.
proc remove_unloaded_drivers {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst   [$driver getInst]
    set inputs [input_pins $inst]
    if {[llength $inputs] > 1} {
      return
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

dict for {index entry} $chains {
  lassign $entry clock chain

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_unloaded_drivers $old
}

# ============================================================================
# Report
# ============================================================================

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

set units [$block getDbUnitsPerMicron]
set file  [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain index, clock, length; then its flops from scan_in to scan_out"
puts "Scan chains"
puts [format "  %5s  %-10s %6s %10s  %s" chain clock flops "wire (um)" "last flop"]
set lengths {}
dict for {index entry} $chains {
  lassign $entry clock chain
  set wire 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr wire [distance [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]
  }
  set last [lindex $chain end 0]
  if {[first_stage $last]} {
    utl::error FLW 916 "chain $index ends on the synchronizer stage [$last getName]"
  }
  puts [format "  %5d  %-10s %6d %10.0f  %s" $index $clock [llength $chain] [expr {double($wire) / $units}] [$last getName]]
  puts $file "chain $index $clock [llength $chain]"
  foreach flop $chain {
    puts $file [[lindex $flop 0] getName]
  }
  lappend lengths [llength $chain]
}
close $file

# Chains stay within one clock, so no lockup latch is needed
puts "  flops stitched [tcl::mathop::+ {*}$lengths], lockup latches 0"
