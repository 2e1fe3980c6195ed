# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides by interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# The north band holds the walk-cache SRAMs and the channel below them
set north_band [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu) + 6.0}]

# ============================================================================
# Requests
# ============================================================================

# West edge, beside the four bank strips that every request is broadcast to
set_io_pin_constraint -region [format "left:%.3f-%.3f" $bottom [expr {$bottom + $height - $north_band}]] \
  -pin_names [get_ports {req_valid req_ready req_write req_window[*] req_tag[*] req_addr[*]}]

# ============================================================================
# Responses
# ============================================================================

# Southern two thirds of the east edge, beside the response queue. Revision B
# keeps the northern third for the table port.
set_io_pin_constraint -region [format "right:%.3f-%.3f" $bottom [expr {$bottom + $height * 2.0 / 3.0}]] \
  -pin_names [get_ports {resp_valid resp_ready resp_fault[*] resp_tag[*] resp_device[*] resp_addr[*]}]

# ============================================================================
# Table port
# ============================================================================

# Eastern half of the north edge, above the walkers
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$left + $width / 2.0}] [expr {$left + $width}]] \
  -pin_names [get_ports {tbl_req_valid tbl_req_ready tbl_req_id[*] tbl_req_addr[*] \
                         tbl_resp_valid tbl_resp_ready tbl_resp_error tbl_resp_id[*] tbl_resp_data[*]}]

# ============================================================================
# Clocks, resets, ring and scan
# ============================================================================

# The clock enters at the middle of the south edge, the shortest reach to
# every corner of the tree
set middle [expr {$left + $width / 2.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]] \
  -pin_names [get_ports clk]

set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 8.0}] [expr {$middle + 8.0}]] \
  -pin_names [get_ports {rst_n scan_en scan_mode}]

# Ring pins at the south-east corner, next to the ring node
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$left + 0.70 * $width}] [expr {$left + 0.95 * $width}]] \
  -pin_names [get_ports {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]

# Chain ends spread along the south-west
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$left + 0.05 * $width}] [expr {$middle - 10.0}]] \
  -pin_names [get_ports {scan_in[*] scan_out[*]}]
