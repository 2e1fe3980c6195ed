# ----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair on the legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup

# Repair moves and resizes cells, so the placement is legalized again
detailed_placement
optimize_mirroring
utl::info FLW 900 "Placement violations [check_placement -verbose]."

# Cells added by repair have no supply connections yet
global_connect

# Placement timing report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 20 >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 20 >> $report
