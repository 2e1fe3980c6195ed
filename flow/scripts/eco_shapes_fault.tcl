# ----------------------------------------------------------------------------
# eco_shapes_fault.tcl
# Deliberate fault for the ECO stage's search for changed clock wires
# ----------------------------------------------------------------------------

# Usage: FAULT_ODB=routed.odb openroad -no_init -exit flow/scripts/eco_shapes_fault.tcl
# Reads a routed database and keeps the shapes of every clock net and net
# with a rule as the ECO stage does (eco_rule_wires.tcl), writes one clock
# net's wire again from its paths, points and vias alone with its first
# point moved by 36 nm, and expects the stage's search to name that net and
# no other, with windows around its changed shapes. Prints ECO SHAPES FAULT
# CAUGHT or fails.

read_db $::env(FAULT_ODB)
source [file join [file dirname [info script]] eco_spacing.tcl]
source [file join [file dirname [info script]] eco_rule_wires.tcl]
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
  if { ([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] != "NULL") && [$net getWire] != "NULL" } {
    lappend nets $net
  }
}
rule_wires::keep $nets
lassign [rule_wires::changes] unchanged windows
if { [dict size $unchanged] > 0 || [llength $windows] > 0 } {
  error "an unchanged database gave [dict size $unchanged] changed nets"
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

lassign [rule_wires::changes] changes windows
set changed [dict keys $changes]
puts "changed: $changed, [llength $windows] windows"
if { $changed ne [list [$victim getName]] } {
  error "the check named [llength $changed] nets, [$victim getName] alone expected"
}
if { [llength $windows] == 0 } {
  error "no window around the changed shapes of [$victim getName]"
}
puts "ECO SHAPES FAULT CAUGHT"
