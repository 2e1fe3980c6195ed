# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin and scan targets on a placed database
# ----------------------------------------------------------------------------

# Usage: PLACED_ODB=file [TABLE_PORT_SIDE=north|east] [BASE_ODB=file]
#        openroad -no_init -exit scripts/check_floorplan.tcl

# Revision B gives TABLE_PORT_SIDE=east, and BASE_ODB names the base's
# routed database, against which macros, flops and the clock pin are held.

# Target                 Value
set utilization_target   50.0
set utilization_margin   3.0
set aspect_target        1.5
set aspect_margin        0.01
set channel_width        6.0
set scan_chains          16
set top_signal_layer     M7
set table_port_side      [expr {[info exists ::env(TABLE_PORT_SIDE)] ? $::env(TABLE_PORT_SIDE) : "north"}]

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set failures 0
proc verdict {item passed detail} {
  upvar failures failures
  puts [format "%-4s  %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_left   [micron [$die xMin]]
set die_right  [micron [$die xMax]]
set die_bottom [micron [$die yMin]]
set die_top    [micron [$die yMax]]
set core_area  [expr {[micron [$core dx]] * [micron [$core dy]]}]

# ============================================================================
# Outline and utilization
# ============================================================================

set die_aspect  [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($die_aspect - $aspect_target) <= $aspect_margin * $aspect_target}] \
  [format "die %.3f x %.3f um, width over height %.4f (core %.4f)" \
     [micron [$die dx]] [micron [$die dy]] $die_aspect $core_aspect]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  [format "%.1f%% of %.0f um2 (cells and macros %.0f um2)" $utilization $core_area $cell_area]

# ============================================================================
# Macros: orientation and pin-edge channels
# ============================================================================

# Every SRAM of the kit has its pins on the west edge of its own outline, so
# the orientation tells which side they face.
proc pin_side {orientation} {
  expr {$orientation in {R0 MX} ? "west" : ($orientation in {MY R180} ? "east" : "none")}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {bbox} {
  list [micron [$bbox xMin]] [micron [$bbox yMin]] [micron [$bbox xMax]] [micron [$bbox yMax]]
}

set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [box_of [$blockage getBBox]]
  }
}

foreach inst $macros {
  set name        [string map {\\ {}} [$inst getName]]
  set master      [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  set box         [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set side [pin_side $orientation]

  # Payload SRAMs face west, towards their bank
  set wanted [expr {$master eq "fakeram_32x46" ? {west} : {west east}}]
  verdict orientation [expr {$side in $wanted}] "$name $orientation, pins face $side"

  # The channel in front of the pins is inside the core, free of other
  # macros and kept clear of global placement
  if {$side eq "west"} {
    set channel [list [expr {$x0 - $channel_width}] $y0 $x0 $y1]
  } else {
    set channel [list $x1 $y0 [expr {$x1 + $channel_width}] $y1]
  }
  set inside [expr {[lindex $channel 0] >= [micron [$core xMin]] - 0.001
                    && [lindex $channel 2] <= [micron [$core xMax]] + 0.001}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst && [overlaps $channel [box_of [$other getBBox]]]} {
      set clear 0
    }
  }
  set kept 0
  foreach blockage $soft_blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= [lindex $channel 0] + 0.01 && $bx1 >= [lindex $channel 2] - 0.01
        && $by0 <= $y0 + 0.01 && $by1 >= $y1 - 0.01} {
      set kept 1
    }
  }
  verdict channel [expr {$inside && $clear && $kept}] \
    [format "%s %.1f um %s: inside %d, free of macros %d, blockage %d" $name $channel_width $side $inside $clear $kept]

  set legal [expr {$x0 >= [micron [$core xMin]] - 0.001 && $x1 <= [micron [$core xMax]] + 0.001
                   && $y0 >= [micron [$core yMin]] - 0.001 && $y1 <= [micron [$core yMax]] + 0.001
                   && [$inst isFixed]}]
  verdict macro [expr {$legal}] "$name fixed inside the core"
}

# ============================================================================
# Pin sides
# ============================================================================

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] \
              [[lindex [$bpin getBoxes] 0] getTechLayer]]
  }
  return {}
}

set die_middle [expr {($die_left + $die_right) / 2.0}]
set die_height [expr {$die_top - $die_bottom}]
set misplaced {}
set unplaced  {}
set high      {}
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $place x y layer
  if {[$layer getRoutingLevel] > $top_routing} {
    lappend high $name
  }
  set west  [expr {abs($x - $die_left) < 0.5}]
  set east  [expr {abs($x - $die_right) < 0.5}]
  set north [expr {abs($y - $die_top) < 0.5}]
  set south [expr {abs($y - $die_bottom) < 0.5}]
  if {[string match req_* $name]} {
    set right $west
  } elseif {[string match resp_* $name]} {
    set right [expr {$east && $y <= $die_bottom + $die_height * 2.0 / 3.0}]
  } elseif {[string match tbl_* $name] && $table_port_side eq "east"} {
    set right [expr {$east && $y >= $die_bottom + $die_height * 2.0 / 3.0}]
  } elseif {[string match tbl_* $name]} {
    set right [expr {$north && $x >= $die_middle}]
  } elseif {$name eq "clk"} {
    set right [expr {$south && abs($x - $die_middle) <= 2.0}]
  } else {
    set right $south
  }
  if {!$right} {
    lappend misplaced [format "%s (%.1f, %.1f)" $name $x $y]
  }
}
verdict pins [expr {![llength $misplaced] && ![llength $unplaced]}] \
  "[llength $misplaced] on a wrong side [lrange $misplaced 0 4], [llength $unplaced] unplaced [lrange $unplaced 0 4]"

# ============================================================================
# Routing layers
# ============================================================================

# The flow's own settings, as the implementation reads them
set config [read [open [file join [file dirname [info script]] .. flow config.mk]]]
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer ""
  regexp "export\\s+$setting\\s*=\\s*(\\S+)" $config -> layer
  set level [expr {$layer ne "" && [$tech findLayer $layer] ne "NULL" ? [[$tech findLayer $layer] getRoutingLevel] : 99}]
  verdict routing [expr {$level >= 1 && $level <= $top_routing}] "$setting = $layer, signals on M1 to $top_signal_layer"
}
# odb::getWireShapes is missing from the installed OpenROAD, so each wire is
# decoded, and the layer read after every path, segment and via.
set wire_decoder [odb::dbWireDecoder]
set layer_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                        $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
set wired_high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $wire_decoder begin [$net getWire]
  while {[set opcode [$wire_decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $layer_opcodes && [[$wire_decoder getLayer] getRoutingLevel] > $top_routing} {
      lappend wired_high [$net getName]
      break
    }
  }
}
verdict routing [expr {![llength $high] && ![llength $wired_high]}] \
  "[llength $high] signal pins and [llength $wired_high] signal wires above $top_signal_layer"

# ============================================================================
# Scan chains
# ============================================================================

# Scan inputs and output ports that a net reaches through buffers and
# inverters, as {SI instance} or {port name}
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list SI $inst]
      continue
    }
    set output [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ? [$inst findITerm Y] : "NULL"}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[scan_sinks [$output getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# Clock port of a register, through the tree and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    set input [expr {$clock ne "NULL" ? $clock : [$inst findITerm A]}]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
    incr scan_flops
  }
}

set lengths {}
set stitched 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in ne "NULL" ? [$scan_in getNet] : "NULL"}]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} break
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "port"} {
      set ended [expr {$sink eq "scan_out\[$chain\]"}]
      break
    }
    incr length
    lappend clocks [clock_port [$sink findITerm CLK]]
    set net [[$sink findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {!$ended} {
    lappend broken $chain
  }
  incr stitched $length
  lappend lengths $length
  set wanted [expr {$chain < 15 ? "clk" : "ring_clk"}]
  verdict "scan chain $chain" [expr {$ended && $clocks eq $wanted}] "$length flops on [join $clocks ,]"
}
set core_lengths [lrange $lengths 0 14]
verdict "scan balance" [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "clk chains [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
verdict "scan coverage" [expr {$stitched == $scan_flops && ![llength $broken]}] \
  "$stitched of $scan_flops scan flops stitched, chains not reaching scan_out: [llength $broken]"

# ============================================================================
# Against the base
# ============================================================================

# Macro placement, the flop count and the clock pin are frozen for an ECO
if {[info exists ::env(BASE_ODB)] && $::env(BASE_ODB) ne ""} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(BASE_ODB)
  set base_block [[$base_db getChip] getBlock]

  proc flops {block} {
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        incr count
      }
    }
    return $count
  }

  set moved {}
  set base_macros 0
  foreach base_inst [$base_block getInsts] {
    if {![[$base_inst getMaster] isBlock]} continue
    incr base_macros
    set inst [$block findInst [$base_inst getName]]
    if {$inst eq "NULL" || [$inst getLocation] ne [$base_inst getLocation]
        || [$inst getOrient] ne [$base_inst getOrient]} {
      lappend moved [string map {\\ {}} [$base_inst getName]]
    }
  }
  verdict "macros as base" [expr {![llength $moved] && $base_macros == [llength $macros]}] \
    "[llength $macros] macros against the base's $base_macros, [llength $moved] moved [lrange $moved 0 3]"

  set flop_count [flops $block]
  set base_flops [flops $base_block]
  verdict "flops as base" [expr {$flop_count == $base_flops}] "$flop_count flops and clock gates against the base's $base_flops"

  set clock_place [pin_place [$block findBTerm clk]]
  set base_clock  [pin_place [$base_block findBTerm clk]]
  verdict "clock pin as base" [expr {[lrange $clock_place 0 1] eq [lrange $base_clock 0 1]}] \
    "clk at [lrange $clock_place 0 1], base [lrange $base_clock 0 1]"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
