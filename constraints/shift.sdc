# ----------------------------------------------------------------------------
# shift.sdc
# Scan-shift constraints of kyneton_rtw
# ----------------------------------------------------------------------------

# Units: ps and fF

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Held constant here, scan_en's own tree is timed in neither mode. It is left
# so because the tester changes scan_en only between the last shift edge and
# the capture edge, a full 10 ns shift period apart, while the tree takes
# well under 1 ns. A probe on run 9's routed database, with this case
# analysis lifted and scan_en on the shift budget of 4 ns, measured the
# latest arrival at a scan-enable or clock-gate enable pin 4.83 ns after the
# mean clock arrival at SS (setup slack +5.2 ns) and the earliest 0.23 ns at
# FF (hold slack +33.5 ps on a zero minimum delay). The flow's own SDC leaves
# scan_en free, so hold repair covers this tree.
# The reset synchronizers are bypassed, so the reset pins act directly
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the margin
foreach macro {fakeram_32x46 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before that.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Core-clock ports
# ----------------------------------------------------------------------------

# Chains 0 to 14 hold the core-clock registers, chain 15 the ring-clock ones
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat {req_valid req_addr[*] req_window[*] req_tag[*] req_write resp_ready
                                     tbl_req_ready tbl_resp_valid tbl_resp_data[*] tbl_resp_id[*] tbl_resp_error
                                     rst_n scan_en scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {req_ready resp_valid resp_tag[*] resp_addr[*] resp_device[*] resp_fault[*]
                                     tbl_req_valid tbl_req_addr[*] tbl_req_id[*] tbl_resp_ready} $core_scan_out]]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ring-clock ports
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ============================================================================
# Crossings
# ============================================================================

# clk and ring_clk stay asynchronous while shifting. Every path between them
# ends in a two-stage synchronizer or on data that the handshake holds
# stable, so its length is bounded instead of being timed against an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side to the core side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A first synchronizer stage may resolve either way, so hold is not checked across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the ring-to-core direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
