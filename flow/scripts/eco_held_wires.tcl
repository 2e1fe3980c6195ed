# ----------------------------------------------------------------------------
# eco_held_wires.tcl
# Clock wires held as fixed special wires while the ECO stage routes
# ----------------------------------------------------------------------------

# Sourced by eco_route.tcl after eco_spacing.tcl, whose shape reader it
# uses. The detailed router rips up every net in a window that it repairs,
# clock nets with their rules too: in run 17's base hold stage it moved a
# via of delaynet_18_clk by 72 nm and left a rerouted wire 0.032 um from it
# on M3, against the rule's 0.036 um. A special net is not routed, and its
# special wires are fixed shapes to the router. Each held net is therefore
# made special while the router runs, with a fixed special wire that holds
# its vias and metal shapes, and its own wire is left as it is. On M3 to
# M7 the metal shapes of a net with a rule are widened on every side by the
# difference between the rule's spacing and the layer's own, so that a
# wire that keeps the layer's spacing to the widened shape keeps the rule's
# to the real one. On M1 and M2 the rules' spacing is the layer's own while
# the router runs (eco_route.tcl), and the shapes are not widened there.

namespace eval held_wires {
  variable widened_layers {M3 M4 M5 M6 M7}
  variable guides [dict create]
}

# The router also reads the route guides of a special net, and stops on
# them (DRT-0218, guide not connected to the design), so each held net's
# guides are kept aside and taken off while it is special.

# Each net's special wire, with the count of boxes; returns the nets held
proc held_wires::fix { nets } {
  variable widened_layers
  variable guides
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set iterator   [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held  {}
  set boxes 0
  set grown 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net isSpecial] } {
      continue
    }
    set growth [dict create]
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      foreach name $widened_layers {
        set layer      [$tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if { $layer_rule != "NULL" && [$layer_rule getSpacing] > [$layer getSpacing] } {
          dict set growth $name [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        }
      }
    }
    set swire [odb::dbSWire_create $net FIXED]

    # Vias, for their cuts
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { ![$shape isVia] } {
          continue
        }
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
        incr boxes
      }
    }

    # Metal of segments, vias and patches, widened where the rule asks
    foreach shape [clock_spacing::wire_shapes $net] {
      lassign $shape name x0 y0 x1 y1
      if { [dict exists $growth $name] } {
        set d  [dict get $growth $name]
        set x0 [expr {max($x0 - $d, [$die xMin])}]
        set y0 [expr {max($y0 - $d, [$die yMin])}]
        set x1 [expr {min($x1 + $d, [$die xMax])}]
        set y1 [expr {min($y1 + $d, [$die yMax])}]
        incr grown
      }
      odb::dbSBox_create $swire [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
      incr boxes
    }
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $kept
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  utl::info FLW 963 "[llength $held] clock and rule nets held as fixed special wires while routing ($boxes boxes, $grown widened to their rule)."
  return $held
}

# Special wires removed again, the nets made ordinary and their guides put
# back
proc held_wires::release { nets } {
  variable guides
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach kept [dict get $guides [$net getName]] {
      lassign $kept layer via_layer x0 y0 x1 y1 congested jumper terminal
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $terminal
    }
  }
}
