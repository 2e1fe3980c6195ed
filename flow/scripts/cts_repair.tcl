# ----------------------------------------------------------------------------
# cts_repair.tcl
# SRAM clock pins, constraints and timing repair after CTS
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# The SDC holds scan_en at 0. The flow leaves it free, so that hold repair
# covers the shift paths too. Both sign-off modes hold scan_en constant, so
# its own setup paths (into the scan-enable pins, under the 1 ns crossing
# bound on the ring side) are timed in neither and are not repaired here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The reset pins are asynchronous in the functional mode, whose SDC takes
# their hold off. In shift mode the synchronizers are bypassed and both pins
# are timed with a zero minimum delay, and run 11 missed hold from rst_n to
# the first synchronizer stage by 6.8 ps at FF. The flow times their hold,
# so that repair covers that mode too.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Root buffers
# ============================================================================

# The tree builder places its root buffers at the middle of their sinks, 50
# to 65 um north of the clock port. The port's driver (BUFx2, from the SDC)
# then drove that wire with a 110 ps slew and reached the roots' outputs after
# about 100 ps. The roots are moved to the core edge beside the port, so that
# they drive the long wire instead. Detailed placement at the end of this
# script legalizes them.
set block       [ord::get_db_block]
set clock_port  [$block findBTerm clk]
set port_box    [[lindex [$clock_port getBPins] 0] getBBox]
set root_x      [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y      [[$block getCoreArea] yMin]

foreach iterm [[$clock_port getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set root [$iterm getInst]
  $root setLocation $root_x $root_y
  set root_x [expr {$root_x + [[$root getMaster] getWidth]}]
  utl::info FLW 917 "Moved [$root getName] beside the clock port."
}

estimate_parasitics -placement

# ============================================================================
# Balancing buffers
# ============================================================================

# The tree builder pads branches with delay buffers to balance the clock
# gates' subtrees against the ungated tree. Its own estimate of the subtrees
# differs from the timer's, and the padding set the insertion delay: bank
# registers arrived 75 ps after the walkers' through two such buffers. Each
# round removes the delay buffer nearest the root on the path to the latest
# register. The removal stands if the latest arrival falls and the skew
# stays within its limit or does not grow. The limit leaves room under the
# specification's 80 ps for the routed wires (skew grew by 8.6 ps from this
# estimate to the routed tree in run 9) and for revision B's flops on
# existing leaves.
set skew_limit 55.0

# Register clock pins, and the SRAM clock pins once they are joined again
proc register_arrival_range {} {
  set earliest ""
  set latest   ""
  set pins [all_registers -clock_pins -clock clk]
  foreach entry $::sram_clock_pins {
    set iterm [lindex $entry 0]
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest     $arrival
      set latest_pin $pin
    }
  }
  return [list $earliest $latest $latest_pin]
}

proc delay_buffers_above {pin} {
  set found {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} break
    set cell [get_cells -of_objects $driver]
    if {[string match delaybuf_* [get_name $cell]]} {
      lappend found [get_name $cell]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set next ""
    foreach input $inputs {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} break
    set net [get_nets -of_objects $next]
  }
  return $found
}

proc balance_tree {skew_limit} {
  set block [ord::get_db_block]
  lassign [register_arrival_range] earliest latest latest_pin
  utl::info FLW 914 [format "Register clock arrivals %.1f to %.1f ps before balancing." $earliest $latest]
  set kept {}
  for {set round 0} {$round < 40} {incr round} {
    set candidates [lmap name [lreverse [delay_buffers_above $latest_pin]] {
      if {$name in $kept} continue
      set name
    }]
    if {[llength $candidates] == 0} break
    set name   [lindex $candidates 0]
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads  [lmap iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]

    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    estimate_parasitics -placement
    lassign [register_arrival_range] new_earliest new_latest new_latest_pin
    set skew     [expr {$latest - $earliest}]
    set new_skew [expr {$new_latest - $new_earliest}]
    if {$new_latest < $latest && ($new_skew <= $skew_limit || $new_skew <= $skew)} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lassign [list $new_earliest $new_latest $new_latest_pin] earliest latest latest_pin
      utl::info FLW 915 [format "Removed %s: arrivals %.1f to %.1f ps." $name $earliest $latest]
    } else {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      lappend kept $name
    }
  }
  estimate_parasitics -placement
  lassign [register_arrival_range] earliest latest latest_pin
  utl::info FLW 916 [format "Register clock arrivals %.1f to %.1f ps after balancing." $earliest $latest]
}

balance_tree $skew_limit

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM gets a buffer of its own (BUFx24, since two register-file pins
# and the wire to them are ten times a leaf's load), hung on the ungated register tree at the
# point that clocks it nearest the median register arrival. Candidates are
# the nearest leaf net and the net above it, with the buffer either beside
# the net's driver or in the channel in front of the SRAM's pins. Each
# candidate is timed, and the best is kept. Nets higher up were tried: they
# clocked the SRAM on time but slowed every register below them.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set core   [$block getCoreArea]

set register_arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_arrivals [lsort -real $register_arrivals]
set target [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
utl::info FLW 912 [format "Median register clock arrival %.1f ps." $target]

# Leaf nets of the ungated register tree below the SRAMs' clock net. The
# tree builder hangs the clock gates on a tree of their own, whose leaves
# arrive earlier, so only nets that clock flops count. Dummy loads that
# balance the tree drive nothing.
set pending [list [lindex $::sram_clock_pins 0 1]]
set leaves  {}
set parents [dict create]
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks   0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        dict set parents $output $net
      }
    } elseif {![string match ICG* $master_name]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
}

set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  dict lappend sram_pins [$pin getInst] $pin
}

proc sram_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set latest [expr {max($latest, [get_property $sta_pin arrival_max_rise])}]
  }
  return $latest
}

# One buffer and net for each SRAM, with its candidates
set index  0
set trials {}
dict for {sram pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y

  set nearest ""
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest  $net
      set shortest $distance
    }
  }
  set parents_up [list $nearest]
  while {[llength $parents_up] < 2 && [dict exists $parents [lindex $parents_up end]]} {
    lappend parents_up [dict get $parents [lindex $parents_up end]]
  }

  # Channel in front of the pins
  set outline [$sram getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set channel_x [expr {max([$outline xMin] - 2 * $micron, [$core xMin])}]
  } else {
    set channel_x [expr {min([$outline xMax] + $micron, [$core xMax] - 2 * $micron)}]
  }

  set candidates {}
  foreach parent $parents_up {
    lassign [[$parent getFirstOutput] getAvgXY] - driver_x driver_y
    lappend candidates [list $parent [list $channel_x $pin_y]] [list $parent [list $driver_x $driver_y]]
  }

  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend trials [list $sram $buffer $pins $candidates]
  incr index
}

# Every SRAM tries its n-th candidate in the same round, so that each round
# needs one estimate of the parasitics
set chosen [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach trial $trials {
    lassign $trial sram buffer pins candidates
    lassign [lindex $candidates [expr {min($round, [llength $candidates] - 1)}]] parent place
    [$buffer findITerm A] connect $parent
    $buffer setLocation {*}$place
  }
  estimate_parasitics -placement
  foreach trial $trials {
    lassign $trial sram buffer pins candidates
    set arrival [sram_arrival $pins]
    set error   [expr {abs($arrival - $target)}]
    if {![dict exists $chosen $sram] || $error < [lindex [dict get $chosen $sram] 1]} {
      dict set chosen $sram [list [lindex $candidates [expr {min($round, [llength $candidates] - 1)}]] $error $arrival]
    }
    [$buffer findITerm A] disconnect
  }
}

foreach trial $trials {
  lassign $trial sram buffer pins candidates
  lassign [dict get $chosen $sram] candidate error arrival
  lassign $candidate parent place
  [$buffer findITerm A] connect $parent
  $buffer setLocation {*}$place
  utl::info FLW 911 [format "%s clocked from %s by %s at %.1f ps." \
    [$sram getName] [$parent getName] [$buffer getName] $arrival]
}

# A second pass, now with the SRAMs among the clock pins
balance_tree $skew_limit

# ============================================================================
# Scan order
# ============================================================================

source [file join [file dirname [info script]] scan_reorder.tcl]

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

# ============================================================================
# Clock rule
# ============================================================================

# The tree builder's own rules (CTS_NDR_*) double the spacing on every layer.
# The router cannot keep that on M1 and M2 at the clock nets' own pins, and
# a router that loads those wires again flags them. The project's rule
# doubles the spacing on M3 to M7 and keeps the layers' own on M1 and M2. It
# takes the place of the builder's rules on the same nets, so that detailed
# routing and every later ECO route under one rule.
set tech       [ord::get_db_tech]
set clock_rule [odb::dbTechNonDefaultRule_create $block krtw_clock]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || $name ni {M1 M2 M3 M4 M5 M6 M7}} continue
  set layer_rule [odb::dbTechLayerRule_create $clock_rule $layer]
  set factor     [expr {$name in {M1 M2} ? 1 : 2}]
  $layer_rule setWidth   [$layer getWidth]
  $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
}

set ruled_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $rule eq $clock_rule} continue
  $net setNonDefaultRule $clock_rule
  incr ruled_nets
}
utl::info FLW 919 "Clock rule [$clock_rule getName] on $ruled_nets nets."

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 20 >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 20 >> $report
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $report
