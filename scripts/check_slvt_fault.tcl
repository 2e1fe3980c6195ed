# ----------------------------------------------------------------------------
# check_slvt_fault.tcl
# Deliberate threshold-voltage fault for the SLVT check
# ----------------------------------------------------------------------------

# Deliberate fault, never part of the flow: every logic cell of the lookup
# pipeline that has an SLVT twin of the same size is swapped to it.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  if {![string match u_lookup/* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $name -> stem]} continue
  set twin [$db findMaster ${stem}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

puts "Deliberate fault: $swapped cells of u_lookup swapped to SLVT"
write_db $::env(FAULT_OUT)
