# ----------------------------------------------------------------------------
# eco_shapes_fault.tcl
# Deliberate fault for the ECO stage's clock-wire check
# ----------------------------------------------------------------------------

# Usage: FAULT_ODB=routed.odb openroad -no_init -exit flow/scripts/eco_shapes_fault.tcl
# Reads a routed database, takes the shapes of every clock net, writes one
# clock net's wire again from its paths, points and vias alone with its
# first point moved by 36 nm, and expects the comparison to name that net and
# no other. Prints ECO SHAPES FAULT CAUGHT or fails.

source [file join [file dirname [info script]] eco_shapes.tcl]
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getWire] != "NULL" } {
    lappend nets $net
  }
}
set before [wire_shapes $nets]
set before_again [wire_shapes $nets]
if { $before ne $before_again } {
  error "the shapes of an unchanged database differ between two reads"
}

# Deliberate fault: the wire of the first clock net is written again from
# its paths, points and vias, with its first point moved by 36 nm
set victim [lindex $nets 0]
set wire [$victim getWire]
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
$decoder begin $wire
set ops {}
while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
  if { $opcode == $::odb::dbWireDecoder_PATH } {
    lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
  } elseif { $opcode == $::odb::dbWireDecoder_POINT } {
    lappend ops [list point {*}[$decoder getPoint]]
  } elseif { $opcode == $::odb::dbWireDecoder_TECH_VIA } {
    lappend ops [list via [$decoder getTechVia]]
  }
}
puts "Deliberate fault: the wire of [$victim getName] written again with its first point moved"
set moved 0
$encoder begin $wire
foreach op $ops {
  switch [lindex $op 0] {
    path  { $encoder newPath [lindex $op 1] [lindex $op 2] }
    point {
      lassign $op - x y
      if { !$moved } {
        set x [expr {$x + 36}]
        set moved 1
      }
      $encoder addPoint $x $y
    }
    via   { $encoder addTechVia [lindex $op 1] }
  }
}
$encoder end

set after [wire_shapes $nets]
set changed {}
dict for {name shapes} $before {
  if { $shapes ne [dict get $after $name] } {
    lappend changed $name
  }
}
puts "changed: $changed"
if { $changed ne [list [$victim getName]] } {
  error "the check named [llength $changed] nets, [$victim getName] alone expected"
}
puts "ECO SHAPES FAULT CAUGHT"
