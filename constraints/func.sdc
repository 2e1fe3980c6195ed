# ----------------------------------------------------------------------------
# func.sdc
# Functional-mode constraints of kyneton_rtw
# ----------------------------------------------------------------------------

# Units: ps and fF

# ============================================================================
# Clocks
# ============================================================================

set core_period 1111
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit, not bypassed
set_case_analysis 0 [get_ports scan_mode]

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
# Requests
# ----------------------------------------------------------------------------

set request_inputs [get_ports {req_valid req_addr[*] req_window[*] req_tag[*] req_write}]

set_input_delay  {*}$core_clock -max 445 $request_inputs
set_input_delay  {*}$core_clock -min 0   $request_inputs
set_output_delay {*}$core_clock -max 445 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0   [get_ports req_ready]

# ----------------------------------------------------------------------------
# Responses
# ----------------------------------------------------------------------------

set response_outputs [get_ports {resp_valid resp_tag[*] resp_addr[*] resp_device[*] resp_fault[*]}]

set_input_delay  {*}$core_clock -max 500 [get_ports resp_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports resp_ready]
set_output_delay {*}$core_clock -max 500 $response_outputs
set_output_delay {*}$core_clock -min 0   $response_outputs

# ----------------------------------------------------------------------------
# Table port
# ----------------------------------------------------------------------------

set table_inputs  [get_ports {tbl_req_ready tbl_resp_valid tbl_resp_data[*] tbl_resp_id[*] tbl_resp_error}]
set table_outputs [get_ports {tbl_req_valid tbl_req_addr[*] tbl_req_id[*] tbl_resp_ready}]

set_input_delay  {*}$core_clock -max 555 $table_inputs
set_input_delay  {*}$core_clock -min 0   $table_inputs
set_output_delay {*}$core_clock -max 555 $table_outputs
set_output_delay {*}$core_clock -min 0   $table_outputs

# ----------------------------------------------------------------------------
# Configuration ring
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are asynchronous. Their delay is bounded by the exception
# below, so the pins carry no external delay of their own.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 14 hold the core-clock registers, chain 15 the ring-clock ones
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set scan_budget   [expr {0.40 * $core_period}]

set_input_delay  {*}$core_clock -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -min 0            [get_ports {scan_en scan_mode}]
set_input_delay  {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay  {*}$core_clock -min 0            $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0            $core_scan_out

set_input_delay  {*}$ring_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[15]}]

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# clk and ring_clk are asynchronous. Every path between them ends in a
# two-stage synchronizer or on data that the handshake holds stable, so its
# length is bounded instead of being timed against an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side to the core side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A first synchronizer stage may resolve either way, so hold is not checked across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the ring-to-core direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Each reset pin reaches only the first stage of its reset synchronizer, so
# the wire to that stage is bounded and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is meaningless for an asynchronous pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
