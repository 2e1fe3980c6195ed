# ----------------------------------------------------------------------------
# c1_edit.tcl
# Change C1 on spare cells: ERR_INJECT bit 2
# ----------------------------------------------------------------------------

# Sourced by the ECO stage (flow/scripts/eco_route.tcl) in metal-only mode.
# Every patch point is found by its netlist name and checked against the
# structure that synthesis gave the base, and the stage stops where one
# differs. Only spare cells are connected, and only their pins change nets.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Queries
# ============================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "C1: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "C1: no net $name"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "C1: net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

# The net ahead of any buffers that repair put on the way
proc source_net {net} {
  while {[regexp {^BUF} [master_of [driver_of $net]]]} {
    set net [[[driver_of $net] findITerm A] getNet]
  }
  return $net
}

# The cell that drives a net, ahead of any buffers, which must be of the
# given function
proc gate_of {net function} {
  set gate [driver_of [source_net $net]]
  if {![regexp "^${function}x" [master_of $gate]]} {
    utl::error FLW 983 "C1: [$net getName] comes from [master_of $gate] ([$gate getName]), not $function"
  }
  return $gate
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# ============================================================================
# Patch points
# ============================================================================

# ERR_INJECT bit 0: D = AOI21(NAND2(access_data[0], write), OR3(QN, inject_used, write), reset)
set single      [find_inst {u_config/u_regs/inject_single$_SDFFE_PP0P_}]
set single_next [gate_of [[$single findITerm D] getNet] AOI21]
set reset_net   [[$single_next findITerm B] getNet]
set data_nand   {}
set hold_or     {}
foreach pin {A1 A2} {
  set gate [driver_of [source_net [[$single_next findITerm $pin] getNet]]]
  if {[regexp {^NAND2x} [master_of $gate]]} {
    set data_nand $gate
  } elseif {[regexp {^OR3x} [master_of $gate]]} {
    set hold_or $gate
  }
}
if {$data_nand eq {} || $hold_or eq {}} {
  utl::error FLW 984 "C1: the next state of [$single getName] is not AOI21(NAND2, OR3, reset)"
}

# The register write strobe is the NAND2's input that is not the data bit
set data_zero [find_net {u_config/access_data\[0\]}]
set write_net {}
foreach net [input_nets $data_nand] {
  if {[source_net $net] ne $data_zero} {
    set write_net $net
  }
}

# The strobe is NOR2(address is not 0x06, NAND2(access_valid, access_write))
set write_gate   [gate_of $write_net NOR2]
set valid_net    [find_net u_config/access_valid]
set address_miss {}
foreach net [input_nets $write_gate] {
  set gate [driver_of [source_net $net]]
  if {$valid_net ni [lmap input [input_nets $gate] {source_net $input}]} {
    set address_miss $net
  }
}
if {$address_miss eq {}} {
  utl::error FLW 985 "C1: no address term at [$write_gate getName]"
}

# inject_used = OA21(inject_double, inject_single, fill), fill from R3's kind
set used_net  [find_net inject_used]
set used_gate [gate_of $used_net OA21]
set fill_net  [[$used_gate findITerm B] getNet]
foreach pin {A1 A2} {
  if {[source_net [[$used_gate findITerm $pin] getNet]] ni [list [find_net inject_single] [find_net inject_double]]} {
    utl::error FLW 986 "C1: [$used_gate getName] $pin is not an injection bit"
  }
}

set data_two      [find_net {u_config/access_data\[2\]}]
set read_net      [find_net {u_config/read_value\[2\]}]
set parity_net    [find_net {u_lookup/fill_word\[40\]}]
set parity_gate   [driver_of $parity_net]

# ============================================================================
# Spare cells
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Free spare cells by cluster: those whose output has no net (a flop counts
# as free while its D input is on its tie net)
set clusters [dict create]
set cluster_centre [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster label]} continue
  if {$label eq "tie"} continue
  dict set cluster_centre $cluster [centre $inst]
  if {$label eq "flop"} {
    set free [string match *_tie [[[$inst findITerm D] getNet] getName]]
  } else {
    set free [expr {[[$inst getFirstOutput] getNet] eq "NULL"}]
  }
  if {$free} {
    dict lappend clusters $cluster [list $label $inst]
  }
}

# The nearest cluster to an anchor cell that still holds every cell named
proc nearest_cluster {anchor labels} {
  global clusters
  set best {}
  dict for {cluster cells} $clusters {
    set ok 1
    foreach label [lsort -unique $labels] {
      set need [llength [lsearch -all $labels $label]]
      if {[llength [lsearch -all -index 0 $cells $label]] < $need} {
        set ok 0
      }
    }
    if {!$ok} continue
    set gap [distance [centre $anchor] [centre [lindex $cells 0 1]]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $cluster $gap]
    }
  }
  if {$best eq {}} {
    utl::error FLW 987 "C1: no spare cluster holds $labels"
  }
  return [lindex $best 0]
}

set used_spares {}
proc take {cluster label anchor} {
  global clusters used_spares
  set cells [dict get $clusters $cluster]
  set at    [lsearch -index 0 $cells $label]
  set inst  [lindex $cells $at 1]
  dict set clusters $cluster [lreplace $cells $at $at]
  $inst setDoNotTouch 0
  lappend used_spares [list $inst $anchor]
  return $inst
}

# Pins of a spare cell onto their nets. Every input of a gate is given one.
proc wire_cell {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
    }
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 988 "C1: [$inst getName] [[$iterm getMTerm] getName] left open"
    }
    if {[$iterm isInputSignal] && [string match *_tie [[$iterm getNet] getName]]
        && ![string match spare_*_flop_* [$inst getName]]} {
      utl::error FLW 988 "C1: [$inst getName] [[$iterm getMTerm] getName] left on its tie cell"
    }
  }
}

# A new net that takes every input load of an old one
proc take_loads {old name} {
  set new [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm [input_loads $old] {
    $iterm disconnect
    $iterm connect $new
  }
  return $new
}

# ============================================================================
# Register bit
# ============================================================================

# Beside the register of bit 0: the flop, its next state as for bits 0 and
# 1, and its read-back, ORed into read_value[2], which reads 0 at 0x06
set register_cluster [nearest_cluster $single {flop inv nand2 nand2 nor2 nor2 aoi21 or2}]
set flop [take $register_cluster flop $single]
set check_n [[$flop findITerm QN] getNet]

set check_bit   [odb::dbNet_create $block c1_check_bit]
set data_term   [odb::dbNet_create $block c1_data_term]
set hold_low    [odb::dbNet_create $block c1_hold_low]
set hold_term   [odb::dbNet_create $block c1_hold_term]
set check_next  [odb::dbNet_create $block c1_check_next]
set read_term   [odb::dbNet_create $block c1_read_term]

# Net made later beside R3, which the clear term needs
set used_after  [odb::dbNet_create $block c1_inject_used]

wire_cell [take $register_cluster inv $single]   [list A $check_n Y $check_bit]
wire_cell [take $register_cluster nand2 $single] [list A $data_two B $write_net Y $data_term]
wire_cell [take $register_cluster nor2 $single]  [list A $used_after B $write_net Y $hold_low]
wire_cell [take $register_cluster nand2 $single] [list A $hold_low B $check_bit Y $hold_term]
wire_cell [take $register_cluster aoi21 $single] [list A1 $data_term A2 $hold_term B $reset_net Y $check_next]
wire_cell $flop [list D $check_next]

set read_loads_net [take_loads $read_net c1_read_value]
wire_cell [take $register_cluster nor2 $single]  [list A $address_miss B $check_n Y $read_term]
wire_cell [take $register_cluster or2 $single]   [list A $read_net B $read_term Y $read_loads_net]

# ============================================================================
# Fill word and use
# ============================================================================

# Beside the fill word's parity gate: the check-bit mask, taken only by a
# fill, flips c[6] and joins inject_used
set fill_cluster [nearest_cluster $parity_gate {and2 or2 xor2}]
set fill_check   [odb::dbNet_create $block c1_fill_check]

wire_cell [take $fill_cluster and2 $parity_gate] [list A $fill_net B $check_bit Y $fill_check]

# Only the clear of the injection registers takes the new use. The base's
# own flip of d[0] reads inject_used too, and stays on it.
set moved_clears 0
foreach name {u_config/u_regs/inject_single$_SDFFE_PP0P_ u_config/u_regs/inject_double$_SDFFE_PP0P_} {
  set next [gate_of [[[find_inst $name] findITerm D] getNet] AOI21]
  foreach pin {A1 A2} {
    set gate [driver_of [source_net [[$next findITerm $pin] getNet]]]
    if {![regexp {^OR3x} [master_of $gate]]} continue
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [source_net [$iterm getNet]] eq $used_net} {
        $iterm disconnect
        $iterm connect $used_after
        incr moved_clears
      }
    }
  }
}
if {$moved_clears != 2} {
  utl::error FLW 990 "C1: $moved_clears clear inputs of the injection registers found on inject_used, not 2"
}
wire_cell [take $fill_cluster or2 $parity_gate]  [list A $used_net B $fill_check Y $used_after]

set parity_after [take_loads $parity_net c1_fill_parity]
wire_cell [take $fill_cluster xor2 $parity_gate] [list A $parity_net B $fill_check Y $parity_after]

# ============================================================================
# Report
# ============================================================================

set spare_report [open [file rootname $::env(ECO_REPORT)]_spares.rpt w]
puts $spare_report "Spare cells used"
puts $spare_report [format "  %-28s %-22s %-12s %s" cell master "from (um)" anchor]
foreach entry $used_spares {
  lassign $entry inst anchor
  puts $spare_report [format "  %-28s %-22s %-12.1f %s" [$inst getName] [master_of $inst] \
                        [expr {[distance [centre $inst] [centre $anchor]] / double($dbu)}] [$anchor getName]]
}

# Spares left, counted by the macros beside them as the floorplan does
set core        [$block getCoreArea]
set band_floor  [$core yMax]
set column_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < $dbu} {
    set band_floor [expr {min($band_floor, [$box yMin] - $dbu)}]
  }
  if {[master_of $inst] eq "fakeram_32x46"} {
    set column_east [expr {max($column_east, [$box xMax])}]
  }
}
set left [dict create]
dict for {cluster cells} $clusters {
  lassign [dict get $cluster_centre $cluster] x y
  if {$y >= $band_floor} {
    set region "north SRAM band"
  } elseif {$x >= $column_east} {
    set region "east of the payload column"
  } else {
    set region "west of the payload column"
  }
  foreach cell $cells {
    dict incr left "$region [lindex $cell 0]"
  }
}
puts $spare_report "Spare cells left"
foreach key [lsort [dict keys $left]] {
  puts $spare_report [format "  %-34s %d" $key [dict get $left $key]]
}
close $spare_report

utl::info FLW 989 "C1: [llength $used_spares] spare cells connected, register cluster $register_cluster, fill cluster $fill_cluster."
