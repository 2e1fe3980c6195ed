# ----------------------------------------------------------------------------
# handoff_corner.tcl
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner     $::env(CORNERS)
set directory  $::env(HANDOFF_DIR)
set parasitics $directory/kyneton_rtw_$corner.spef

# ============================================================================
# Parasitics
# ============================================================================

# The corner's first session (HANDOFF_STEP=parasitics) writes the SPEF and
# stops. The stand-alone SDC of each mode is generated from that SPEF
# (handoff_sdc.tcl), and the second session reads both for the model.
if {$::env(HANDOFF_STEP) eq "parasitics"} {
  # ASAP7 has one set of extraction rules, which serves every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $parasitics
  exit
}

read_spef $parasitics

# ============================================================================
# Constraints
# ============================================================================

# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than flat timing shows. The model
# is written from the corner's stand-alone functional SDC without
# set_driving_cell, and keeps that file's reference pins.
set file        [open $directory/kyneton_rtw_func_$corner.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints

eval $constraints

# ============================================================================
# Reports
# ============================================================================

set report $::env(REPORTS_DIR)/6_handoff_$corner.rpt
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 20 >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report

# ============================================================================
# Timing model
# ============================================================================

# The model carries the tree's latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kyneton_rtw_$corner $directory/kyneton_rtw_$corner.lib
