# ----------------------------------------------------------------------------
# revb_edit.tcl
# Revision B edits on the routed base
# ----------------------------------------------------------------------------

# Sourced by the ECO stage inside incremental global routing, with the base
# database loaded and its fill removed. The stage legalizes the cells that
# this script moves, reroutes their nets and counts them.

source [file join [file dirname [info script]] revb_pins.tcl]

# Setting                Value
set least_gain           5.0

# ============================================================================
# Port cells follow their pins
# ============================================================================

# The port buffer and the hold buffers beside it were placed at the old pin.
# Each such chain of single-sink buffers and inverters is spread evenly over
# the straight route from the new pin to the logic it serves, which removes
# the detour over the north edge.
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

# Chain cells from the pin inwards, and the place of the logic beyond them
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
foreach entry $table_pins {
  set bterm [$block findBTerm [lindex $entry 0]]
  set found [port_chain $bterm]
  if {![llength $found] || ![llength [lindex $found 0]]} continue
  lassign $found chain logic
  set box [$bterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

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
