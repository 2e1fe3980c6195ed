# ----------------------------------------------------------------------------
# check_hold.tcl
# Hold margins of port and internal paths
# ----------------------------------------------------------------------------

# One mode and one corner a session (CORNERS names it), on the routed
# database with its extraction. Port paths must keep HOLD_PORT_REQUIRED and
# internal paths HOLD_INTERNAL_REQUIRED (specification, section 14), which
# lie below the margins that the flow repairs to.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow scripts hold_groups.tcl]

set mode            $::env(CHECK_MODE)
set corner          $::env(CORNERS)
set port_margin     $::env(HOLD_PORT_REQUIRED)
set internal_margin $::env(HOLD_INTERNAL_REQUIRED)

read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# The parasitics are read first, so that the mean clock arrival that the
# SDC takes its reference register from counts the wires, and again after
# the SDC, whose port loads are not timed until they are
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

puts "database $::env(CHECK_ODB)"
puts "mode $mode, corner $corner, parasitics [file tail $::env(CHECK_SPEF)]"
puts [format "%-18s %9s %9s  %s" group hold_ps bound_ps "worst path"]

set failed 0
dict for {group worst} [hold_group_slacks] {
  lassign $worst slack from to
  set bound [expr {$group eq "internal" ? $internal_margin : $port_margin}]
  # In mode func the reset pins reach only their synchronizers' first
  # stages, where hold is not checked, and case analysis holds the test
  # controls
  if { $slack eq "INF" } {
    if { $group in {resets "test controls"} && $mode eq "func" } {
      puts [format "ok    %-18s %9s %9s  no hold check in this mode" $group none $bound]
    } else {
      puts [format "FAIL  %-18s %9s %9s  no hold path found" $group none $bound]
      incr failed
    }
    continue
  }
  set verdict [expr {$slack < $bound ? "FAIL" : "ok"}]
  if { $verdict eq "FAIL" } {
    incr failed
  }
  puts [format "%-5s %-18s %9.1f %9.1f  %s -> %s" $verdict $group $slack $bound $from $to]
}

puts [expr {$failed ? "HOLD MARGIN FAIL: $mode $corner" : "HOLD MARGIN PASS: $mode $corner"}]
