# ----------------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains restitched in clock-leaf order after CTS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_procs.tcl]

# Chains stitched by location at placement join flops that the tree later
# hangs on different leaves, up to the skew apart, and hold repair then put
# a buffer on most scan inputs. Here each chain is cut again from one walk
# through the clock leaves: leaves in vertical strips, up and down, and the
# flops of each leaf in strips of their own. A step within a leaf had at
# least 10 ps of hold slack at FF in trials on run 9's tree, so hold buffers
# go mainly on the steps from one leaf to the next.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Chains as stitched
# ============================================================================

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chains     [dict create]
set channel    [open $chain_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    dict set chains $index [dict create clock $clock length $length flops {}]
  } elseif {[string length $line] && ![string match #* $line]} {
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      utl::error FLW 940 "scan flop $line of chain $index is not in the design"
    }
    dict with chains $index {
      lappend flops $inst
    }
  }
}
close $channel

# Chain ends, found from the ports since the file may already hold an
# earlier reordering: the net into the first SI (the port's net or its
# buffer's) and the pin or port that the last flop drives towards scan_out
set ends [dict create]
dict for {index chain} $chains {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$head getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next found
        break
      }
      set next [[[$iterm getInst] getFirstOutput] getNet]
    }
    if {$next eq "found" || $next eq ""} break
    set head $next
  }

  # Only cells whose output serves scan_out alone move with the chain's end.
  # A repair buffer on the way may also drive logic (run 11 moved one that
  # fed back into its own flop, and equivalence failed), so the walk stops
  # at the first net with another load.
  set sink [$block findBTerm "scan_out\[$index\]"]
  set net  [$sink getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    if {[$inst findITerm SI] ne "NULL"} break
    set loads [llength [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    if {$loads + [$net getBTermCount] > 1} break
    set sink [lindex [input_pins $inst] 0]
    set net  [$sink getNet]
  }
  set driver [[$net getFirstOutput] getInst]
  for {set depth 0} {$depth < 8 && [$driver findITerm SI] eq "NULL"} {incr depth} {
    set driver [[[lindex [input_pins $driver] 0] getNet] getFirstOutput]
    set driver [$driver getInst]
  }
  if {[$driver findITerm SI] eq "NULL" || $next ne "found"} {
    utl::error FLW 941 "chain $index: its ends were not found from scan_in and scan_out"
  }
  dict set ends $index [list $head $sink]
}

# ============================================================================
# Walk through the leaves
# ============================================================================

proc location {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

# Flops of each clock, grouped by the net on their clock pin
set domains [dict create]
dict for {index chain} $chains {
  foreach inst [dict get $chain flops] {
    set clock_pin [$inst findITerm CLK]
    dict set domains [dict get $chain clock] [[$clock_pin getNet] getName] $inst [location $clock_pin]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
    incr scan_flops
  }
}
set listed [tcl::mathop::+ {*}[lmap {clock leaves} $domains {
  tcl::mathop::+ {*}[lmap {net flops} $leaves {expr {[llength $flops] / 2}}]
}]]
if {$listed != $scan_flops} {
  utl::error FLW 944 "$listed flops in $chain_file, $scan_flops scan flops in the design"
}

set core   [$block getCoreArea]
set strips [expr {2 * max(1, round(([$core xMax] - [$core xMin]) / (60.0 * $micron)))}]
set strip_width [expr {double([$core xMax] - [$core xMin]) / $strips}]

proc leaf_order {leaves core strips strip_width} {
  set keyed {}
  dict for {net flops} $leaves {
    set xs [lmap {inst place} $flops {lindex $place 0}]
    set ys [lmap {inst place} $flops {lindex $place 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set strip [expr {min($strips - 1, int(($x - [$core xMin]) / $strip_width))}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $net $strip $key]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

# Flops of one leaf in vertical strips, up and down
proc flop_order {flops} {
  set keyed [lmap {inst place} $flops {list $inst {*}$place}]
  set xs    [lmap entry $keyed {lindex $entry 1}]
  set ys    [lmap entry $keyed {lindex $entry 2}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count  [llength $keyed]
  set strips [expr {max(1, round(sqrt($count * $width / (3.0 * $height))))}]

  set ordered {}
  set keyed [lsort -integer -index 1 $keyed]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last  [expr {($strip + 1) * $count / $strips - 1}]
    set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $order -index 2 [lrange $keyed $first $last]]
  }
  return [lmap entry $ordered {lindex $entry 0}]
}

# Clock port      First chain   Chains
set chain_plan {
  clk             0             15
  ring_clk        15            1
}

set new_chains [dict create]
foreach {clock first count} $chain_plan {
  set leaves [dict get $domains $clock]
  set walk {}
  foreach net [leaf_order $leaves $core $strips $strip_width] {
    lappend walk {*}[flop_order [dict get $leaves $net]]
  }

  # Cut into chains within one flop of each other
  set total [llength $walk]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count)}]
    set flops [lmap inst [lrange $walk $start [expr {$start + $size - 1}]] {list $inst 0 0}]
    set flops [lmap entry [place_first_stages $flops] {lindex $entry 0}]
    dict set new_chains [expr {$first + $chain}] [list $clock $flops]
    incr start $size
  }
}

# ============================================================================
# Stitch
# ============================================================================

# The source of every input pin other than a scan input, traced back
# through buffers and inverters to a flop, gate or port, to prove below that
# the restitch leaves the logic as it was
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set inputs [input_pins $inst]
    if {[[$inst getMaster] isSequential] || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}

proc logic_drivers {} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] eq "SI" && [$inst findITerm SE] ne "NULL"} continue
      dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" [source_of [$iterm getNet]]
    }
  }
  return $drivers
}
set drivers_before [logic_drivers]

# Every scan input is taken off its old net first. Buffers that only served
# the old order (hold and repair buffers on scan paths) are removed.
set old_nets {}
dict for {index entry} $new_chains {
  foreach inst [lindex $entry 1] {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
}
dict for {index ending} $ends {
  set sink [lindex $ending 1]
  lappend old_nets [$sink getNet]
  $sink disconnect
}

dict for {index entry} $new_chains {
  lassign $entry clock flops
  lassign [dict get $ends $index] head sink
  set net $head
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  $sink connect $net
}

# Drivers left without loads, back to the flop or port that feeds them
set removed 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [llength [input_pins $inst]] != 1} {
      # A flop's output net that only served the old chain
      if {[string match *_scan [$net getName]]} {
        odb::dbNet_destroy $net
      }
      break
    }
    set next [[lindex [input_pins $inst] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

# The cells from each chain's moved end to scan_out change source by design
set moved_ends {}
dict for {index ending} $ends {
  set sink [lindex $ending 1]
  while {[string match *dbITerm* $sink]} {
    set inst [$sink getInst]
    lappend moved_ends "[$inst getName]/[[$sink getMTerm] getName]"
    set output [[$inst getFirstOutput] getNet]
    set loads  [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} break
    set sink [lindex $loads 0]
  }
}
set changed 0
dict for {pin driver} [logic_drivers] {
  if {[dict exists $drivers_before $pin] && [dict get $drivers_before $pin] ne $driver && $pin ni $moved_ends} {
    utl::warn FLW 945 "$pin: driven by $driver, was [dict get $drivers_before $pin]"
    incr changed
  }
}
if {$changed} {
  utl::error FLW 946 "the restitch changed the drivers of $changed logic pins"
}

# ============================================================================
# Report
# ============================================================================

set file [open $chain_file w]
puts $file "# chain index, clock, length; then its flops from scan_in to scan_out"
puts "Scan chains in clock-leaf order ($strips strips)"
puts [format "  %5s  %-10s %6s %7s %10s" chain clock flops leaves "wire (um)"]
dict for {index entry} $new_chains {
  lassign $entry clock flops
  if {[first_stage [lindex $flops end]]} {
    utl::error FLW 942 "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  set wire   0
  set steps  1
  set before ""
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    lassign [location $clock_pin] x y
    if {$before ne ""} {
      lassign $before previous_x previous_y previous_net
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {[$clock_pin getNet] ne $previous_net} {
        incr steps
      }
    }
    set before [list $x $y [$clock_pin getNet]]
  }
  puts [format "  %5d  %-10s %6d %7d %10.0f" $index $clock [llength $flops] $steps [expr {$wire / double($micron)}]]
  puts $file "chain $index $clock [llength $flops]"
  foreach inst $flops {
    puts $file [$inst getName]
  }
}
close $file
utl::info FLW 943 "Scan chains restitched in clock-leaf order, $removed buffers of the old order removed."
