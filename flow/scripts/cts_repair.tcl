# ----------------------------------------------------------------------------
# cts_repair.tcl
# SRAM clock pins, constraints and timing repair after CTS
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clock pins
# ============================================================================

# Leaf nets of the ungated register tree below the SRAMs' clock net. The
# tree builder hangs the clock gates on a tree of their own, whose leaves
# arrive earlier, so only nets that clock flops count.
set block   [ord::get_db_block]
set pending [list [lindex $::sram_clock_pins 0 1]]
set leaves  {}
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks   0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # Dummy loads that balance the tree drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {![string match ICG* $master]} {
      incr sinks
    }
  }
  if {$sinks > 0 && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
}

# Each SRAM gets a buffer of its own beside its clock pins, driven by the
# net that feeds the nearest leaf buffer. Hung on a leaf itself, an SRAM
# shared that leaf with others and trailed up to 48 um of wire, which clocked
# it up to 45 ps after the flops around it.
set micron  [$block getDbUnitsPerMicron]
set master  [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set sram_pins {}
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  dict lappend sram_pins [$pin getInst] $pin
}

set index 0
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
  set parent [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]

  # Placed in the channel in front of the pins, legalized below
  set outline [$sram getBBox]
  set core    [$block getCoreArea]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {max([$outline xMin] - 2 * $micron, [$core xMin])}]
  } else {
    set x [expr {min([$outline xMax] + $micron, [$core xMax] - 2 * $micron)}]
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  utl::info FLW 911 "[$sram getName] clocked from [$parent getName] by [$buffer getName]."
  incr index
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# The SDC holds scan_en at 0. The flow leaves it free, so that hold repair
# covers the shift paths too.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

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
