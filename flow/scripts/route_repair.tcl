# ----------------------------------------------------------------------------
# route_repair.tcl
# Rerouting of the nets left in violation
# ----------------------------------------------------------------------------

# Detailed routing stops after a fixed number of iterations. The wires of
# every signal net that its last report names are removed here, and the
# router is run again on those nets alone, within their global-route guides.
# Other nets keep their wires unless the router rips them up inside a window
# that it repairs. The router's own report is read, since a separate run of
# the rule checker needed over 48 GB at twelve threads.

set reports     $::env(REPORTS_DIR)
set max_rounds  3

# The router's own limit, not the routing stage's: with one iteration a
# round on a small block left more violations than it found
set route_args [list -verbose 1 -droute_end_iter 64]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}

# Violations and the signal nets that they name, read from the checker's report
proc read_violations { report } {
  set file [open $report]
  set count 0
  set names [dict create]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  close $file

  set nets {}
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" } {
      utl::error FLW 932 "Net $name of $report is not in the design."
    }
    if { [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return [list $count $nets]
}

# ============================================================================
# Check, remove, route again
# ============================================================================

# Diodes from antenna repair are routed in the same pass as the nets that
# violate spacing or width
set report $reports/5_route_drc.rpt
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set diodes 0
  if { [check_antennas -report_file $reports/5_3_route_repair_antennas.log-$round] } {
    set diodes [repair_antennas]
  }

  lassign [read_violations $report] count nets
  utl::info FLW 930 "Route repair round $round: $count violations on [llength $nets] signal nets, diodes inserted: $diodes."
  if { [llength $nets] == 0 && !$diodes } {
    break
  }

  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set report $reports/5_3_route_repair_drc.rpt-$round
  detailed_route {*}$route_args -output_drc $report
}

lassign [read_violations $report] count nets
check_antennas -report_file $reports/5_3_route_repair_antennas.log
utl::info FLW 931 "Route repair: $count violations left."
