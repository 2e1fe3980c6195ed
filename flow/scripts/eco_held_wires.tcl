# ----------------------------------------------------------------------------
# eco_held_wires.tcl
# Clock and rule wires put back where the ECO stage's router changed them
# ----------------------------------------------------------------------------

# Sourced by eco_route.tcl after eco_spacing.tcl, whose shape reader it
# uses. The detailed router rips up every net in a window that it repairs,
# clock nets with their rules too: in run 17's base hold stage it moved a
# via of delaynet_18_clk by 72 nm and left a rerouted wire 0.032 um from it
# on M3, against the rule's 0.036 um. Holding the nets as fixed special
# wires instead made the clock wires on M1 and M2 obstacles to the pins
# beside them (6,766 violations that the router did not clear, and
# DRT-1231), so the stage keeps a copy of each held net's wire before
# routing. Where the router has changed one, the copy is put back, the nets
# that the router changed and that come within a window around the changed
# shapes lose their wires, and the router runs again.

namespace eval held_wires {
  variable copies [dict create]
  # Half the width of the window around changed shapes, in um
  variable window_um 1.0
}

# A copy of each held net's wire, in a wire of the block that no net owns
proc held_wires::keep { nets } {
  variable copies
  set block [ord::get_db_block]
  # A wire of no net draws ODB-0062 on every copy
  suppress_message ODB 62
  foreach net $nets {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set copy [odb::dbWire_create $block 0]
    $copy append $wire
    dict set copies [$net getName] $copy
  }
  return [dict size $copies]
}

# Shapes of a net that are in one list and not the other, as boxes
proc held_wires::changed_boxes { before after } {
  set old [dict create]
  foreach shape $before {
    dict set old [lrange $shape 0 4] 1
  }
  set new [dict create]
  foreach shape $after {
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

# Each named net's wire replaced by its copy. Returns the windows around the
# shapes that differed, in database units.
proc held_wires::restore { names } {
  variable copies
  variable window_um
  set block  [ord::get_db_block]
  set margin [expr {int($window_um * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach name $names {
    if { ![dict exists $copies $name] } {
      continue
    }
    set net    [$block findNet $name]
    set copy   [dict get $copies $name]
    set before [clock_spacing::wire_shapes $net]
    set wire   [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    foreach box [changed_boxes $before [clock_spacing::wire_shapes $net]] {
      lassign $box x0 y0 x1 y1
      lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  return $windows
}

# Nets of the list with a wire shape inside one of the windows
proc held_wires::nets_in_windows { nets windows } {
  set found {}
  foreach net $nets {
    if { [$net getWire] == "NULL" } {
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

# The copies removed, so that the database keeps no wire without a net
proc held_wires::discard { } {
  variable copies
  dict for {name copy} $copies {
    odb::dbWire_destroy $copy
  }
  set copies [dict create]
  unsuppress_message ODB 62
}
