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

# Register clock pins with the slowest transition at the slow corner
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  lappend clock_pins [list [get_property $pin slew_max] [get_full_name $pin] \
                           [get_full_name [get_nets -of_objects $pin]]]
}
set clock_pins [lsort -real -decreasing -index 0 $clock_pins]
set channel [open $report a]
puts $channel "\nSlowest register clock pins (slow corner)"
foreach entry [lrange $clock_pins 0 9] {
  lassign $entry slew pin net
  puts $channel [format "  %6.1f ps  %-60s %s" $slew $pin $net]
}
close $channel
