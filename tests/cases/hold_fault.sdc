# ----------------------------------------------------------------------------
# hold_fault.sdc
# Scan inputs 20 ps early, for the hold check's fault
# ----------------------------------------------------------------------------

# Appended to each mode's constraints, whose variables it reads
set_input_delay {*}$core_clock -min -20 $core_scan_in
