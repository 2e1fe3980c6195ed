# ----------------------------------------------------------------------------
# route_report.tcl
# Timing and clock tree after global routing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 20 >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 20 >> $report
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $report
