# ----------------------------------------------------------------------------
# revb_edit.tcl
# Revision B edits on the routed base
# ----------------------------------------------------------------------------

# Sourced by the ECO stage inside incremental global routing, with the base
# database loaded and its fill removed. The stage legalizes the cells that
# this script moves, reroutes their nets and counts them.

# Base pin places, for the distances reported below
set base_pins [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set box [$bterm getBBox]
  dict set base_pins [$bterm getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source [file join [file dirname [info script]] revb_pins.tcl]

# Setting                Value
set least_gain           5.0

# ============================================================================
# Port cells follow their pins
# ============================================================================

# The port buffer and the hold buffers beside it were placed at the old pin.
# Each such chain of single-sink buffers and inverters is spread evenly over
# the straight route from the new pin to its target, which removes the
# detour over the north edge.
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_place {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Chain cells from the pin inwards, and the target beyond them. An input's
# chain stops at the first net with more than one sink, or at a sink that is
# not a buffer or inverter, and its target is the centroid of that net's
# sinks. A port buffer that drives a fanout tree (tbl_req_ready) thus moves
# towards the middle of the tree's first level. An output's chain stops at
# the first driver that is not a single-load buffer or inverter, which is
# its target.
proc port_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    while {1} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {![llength $sinks]} {
        return {}
      }
      set inst [[lindex $sinks 0] getInst]
      if {[llength $sinks] != 1 || ![repeater $inst]} {
        return [list $chain [mean_place $sinks]]
      }
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
  }
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst  [$driver getInst]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads != 1 || ![repeater $inst]} {
      return [list $chain [centre $inst]]
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set moved_chains 0
set moved_cells  0
set kept_chains  0
set distances    {}
foreach entry $table_pins {
  set bterm [$block findBTerm [lindex $entry 0]]
  set found [port_chain $bterm]
  if {![llength $found]} continue
  lassign $found chain logic
  set box [$bterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend distances [list [lindex $entry 0] [manhattan [dict get $base_pins [lindex $entry 0]] $logic] \
                       [manhattan $pin $logic]]
  if {![llength $chain]} continue

  # Route length through the chain as placed, against the straight route
  set length 0
  set from $pin
  foreach inst $chain {
    set length [expr {$length + [manhattan $from [centre $inst]]}]
    set from [centre $inst]
  }
  set length [expr {$length + [manhattan $from $logic]}]
  if {($length - [manhattan $pin $logic]) / double($dbu) < $least_gain} {
    incr kept_chains
    continue
  }

  set steps [expr {[llength $chain] + 1}]
  set step 0
  foreach inst $chain {
    incr step
    set x [expr {[lindex $pin 0] + ([lindex $logic 0] - [lindex $pin 0]) * $step / $steps}]
    set y [expr {[lindex $pin 1] + ([lindex $logic 1] - [lindex $pin 1]) * $step / $steps}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    incr moved_cells
  }
  incr moved_chains
}
puts "revb: $moved_cells port cells moved on $moved_chains table-port nets, $kept_chains chains left in place"

# Pin to target, along x and y, for the base's and the new pin places
foreach column {1 2} label {base "revision B"} {
  set sorted [lsort -real -index $column $distances]
  puts [format "revb: %s pins to their targets, %.1f to %.1f um (median %.1f, %s farthest)" $label \
          [expr {[lindex $sorted 0 $column] / double($dbu)}] [expr {[lindex $sorted end $column] / double($dbu)}] \
          [expr {[lindex $sorted [expr {[llength $sorted] / 2}] $column] / double($dbu)}] [lindex $sorted end 0]]
}

# ============================================================================
# Fallback: port buffers upsized
# ============================================================================

# Step 1 of the plan's fallback (specification, section 18.3) for the
# table-port nets whose trial on the final base missed a criterion of
# section 18.7. Each entry names the pin, the port buffer's master in the
# base, and the master it takes, one drive strength up. On run 13's base the
# moves left tbl_resp_valid at +33.2 ps of setup at SS, short of +40 ps
# (run 14). Its BUFx2 port buffer (75.8 ps) and the NAND2x2 that it drives
# (104.5 ps) were the path's largest stages. With BUFx3 the table inputs'
# worst setup at SS rose to +53.9 ps, then at tbl_req_ready, with hold at FF
# unchanged at +20.2 ps, so no further step was taken (run 15).
set upsized_ports {
  tbl_resp_valid BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
}

set upsized 0
foreach {pin from to} $upsized_ports {
  set net [[$block findBTerm $pin] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "revb: $pin drives [llength $buffers] buffers, one port buffer expected"
  }
  set buffer [lindex $buffers 0]
  if {[[$buffer getMaster] getName] ne $from} {
    error "revb: port buffer [$buffer getName] of $pin is [[$buffer getMaster] getName], $from expected"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    error "revb: no master $to"
  }
  $buffer swapMaster $master
  puts "revb: port buffer [$buffer getName] of $pin resized from $from to $to"
  incr upsized
}
puts "revb: $upsized port buffers resized"
