# ----------------------------------------------------------------------------
# eco_shapes.tcl
# Shapes of a net's routed wire, for the ECO stage's clock-wire check
# ----------------------------------------------------------------------------

# Nets by name, each with the sorted list of its wire's shapes: points with
# their layer and wire type, vias and rectangles, without the rule opcodes.
# A net whose non-default rule is taken off and put back keeps its shapes
# but loses those opcodes when the router writes it again, and the rule's
# widths equal the layers' own, so the shapes are what is compared.
proc wire_shapes { nets } {
  set state [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set items {}
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $decoder begin $wire
      set layer ""
      set x ""
      set y ""
      while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
        if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE] } {
          set layer [[$decoder getLayer] getName]
          lappend items "type [$decoder getWireType]"
        } elseif { $opcode == $::odb::dbWireDecoder_JUNCTION } {
          set layer [[$decoder getLayer] getName]
        } elseif { $opcode == $::odb::dbWireDecoder_POINT } {
          lassign [$decoder getPoint] x y
          lappend items "point $layer $x $y"
        } elseif { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
          lassign [$decoder getPoint_ext] x y extension
          lappend items "point $layer $x $y $extension"
        } elseif { $opcode == $::odb::dbWireDecoder_VIA } {
          set layer [[$decoder getLayer] getName]
          lappend items "via [[$decoder getVia] getName] $x $y"
        } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
          set layer [[$decoder getLayer] getName]
          lappend items "via [[$decoder getTechVia] getName] $x $y"
        } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
          lappend items "rect $layer $x $y"
        }
      }
    }
    dict set state [$net getName] [lsort $items]
  }
  return $state
}
