# ----------------------------------------------------------------------------
# eco_rule_wires.tcl
# Clock and rule wires that the ECO stage's router changed, and the wires
# beside their changed shapes
# ----------------------------------------------------------------------------

# Sourced by eco_route.tcl after eco_spacing.tcl, whose shape reader it
# uses. The detailed router rips up every net in a window that it repairs,
# clock nets with their rules too, and routes them again under their rules.
# The stage keeps the shapes of each clock and rule net from before routing,
# finds the shapes that the router changed, and names the signal nets that
# come within a window around them, so that the spacing measurement covers
# every wire that a changed clock wire now lies beside.

namespace eval rule_wires {
  variable before [dict create]
  # Half the width of the window around changed shapes, in um
  variable window_um 1.0
}

# The shapes of each net's wire, kept by name
proc rule_wires::keep { nets } {
  variable before
  set before [dict create]
  foreach net $nets {
    dict set before [$net getName] [clock_spacing::wire_shapes $net]
  }
  return [dict size $before]
}

# Shapes of a net that are in one list and not the other, as boxes
proc rule_wires::changed_boxes { old_shapes new_shapes } {
  set old [dict create]
  foreach shape $old_shapes {
    dict set old [lrange $shape 0 4] 1
  }
  set new [dict create]
  foreach shape $new_shapes {
    dict set new [lrange $shape 0 4] 1
  }
  set boxes {}
  dict for {box _} $old {
    if { ![dict exists $new $box] } {
      lappend boxes [lrange $box 1 4]
    }
  }
  dict for {box _} $new {
    if { ![dict exists $old $box] } {
      lappend boxes [lrange $box 1 4]
    }
  }
  return $boxes
}

# The kept nets whose shapes changed, as a dict of name to the number of
# shapes removed or added, and the windows around those shapes, in database
# units: {changed windows}
proc rule_wires::changes { } {
  variable before
  variable window_um
  set block   [ord::get_db_block]
  set margin  [expr {int($window_um * [$block getDbUnitsPerMicron])}]
  set changed [dict create]
  set windows {}
  dict for {name shapes} $before {
    set boxes [changed_boxes $shapes [clock_spacing::wire_shapes [$block findNet $name]]]
    if { [llength $boxes] == 0 } {
      continue
    }
    dict set changed $name [llength $boxes]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  return [list $changed $windows]
}

# Signal nets without a rule, of any kind but clock, with a wire shape inside
# one of the windows
proc rule_wires::nets_in_windows { windows } {
  set found {}
  if { [llength $windows] == 0 } {
    return $found
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [$net getNonDefaultRule] != "NULL"
         || [$net getWire] == "NULL" } {
      continue
    }
    foreach shape [clock_spacing::wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      set inside 0
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if { $x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0 } {
          set inside 1
          break
        }
      }
      if { $inside } {
        lappend found $net
        break
      }
    }
  }
  return $found
}
