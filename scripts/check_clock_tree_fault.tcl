# ----------------------------------------------------------------------------
# check_clock_tree_fault.tcl
# Deliberate clock tree fault for the clock tree check
# ----------------------------------------------------------------------------

# Deliberate fault, never part of the flow: bank 0's payload SRAM takes its
# clock through an added chain of buffers, so its clock pin arrives late.

# Setting                Value
set chain_length         10
set chain_master         BUFx2_ASAP7_75t_R

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

set sram_pin "NULL"
foreach inst [$block getInsts] {
  if {[string match {u_lookup/g_bank\\\[0\\\].u_bank/*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set sram_pin [$inst findITerm clk]
  }
}
if {$sram_pin eq "NULL"} {
  puts "no payload SRAM in bank 0"
  exit 1
}

set master [$db findMaster $chain_master]
set tree_net [$sram_pin getNet]
lassign [$sram_pin getAvgXY] found x y
$sram_pin disconnect

# Buffers stacked on the SRAM clock pin
set net $tree_net
for {set stage 0} {$stage < $chain_length} {incr stage} {
  set buffer [odb::dbInst_create $block $master "clock_fault_buffer_$stage"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_fault_net_$stage"]
  [$buffer findITerm Y] connect $net
}
$sram_pin connect $net

puts "Deliberate fault: [[$sram_pin getInst] getName]/clk behind $chain_length $chain_master"
write_db $::env(FAULT_OUT)
