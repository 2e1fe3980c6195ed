# ----------------------------------------------------------------------------
# floorplan_fault.tcl
# Deliberate floorplan fault for the floorplan check
# ----------------------------------------------------------------------------

# Deliberate fault, never part of the flow: bank 0's payload SRAM is turned
# to face east, away from its bank, and resp_valid is moved to the west edge.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {u_lookup/g_bank\\\[0\\\].u_bank/*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name resp_valid -layer M4 -force_to_die_boundary \
  -location [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMax] / double($dbu) / 2.0}]]

write_db $::env(FAULT_OUT)
