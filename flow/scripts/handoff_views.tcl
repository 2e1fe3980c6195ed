# ----------------------------------------------------------------------------
# handoff_views.tcl
# Abstract and netlist of the final block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set directory $::env(HANDOFF_DIR)

write_abstract_lef -bloat_occupied_layers $directory/kyneton_rtw.lef

# Fill, taps and other cells without function stay out of the netlist
write_verilog -remove_cells [find_physical_only_masters] $directory/kyneton_rtw.v
