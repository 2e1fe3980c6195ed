# ----------------------------------------------------------------------------
# hold_extract.tcl
# Extracted parasitics of a routed database
# ----------------------------------------------------------------------------

read_db $::env(HOLD_INPUT_ODB)

# ASAP7 has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLD_SPEF)
