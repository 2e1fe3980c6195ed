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
# The routed base under the ECO stage's rules
# ============================================================================

# A router that loads the routed database again flags shapes that its own
# final check passed. In run 17's base, a via of the clock net
# delaynet_18_clk stood 0.032 um from another net's via on M3, against the
# clock rule's 0.036 um, and the hold stage's router, which keeps the rules
# from M3 up, fixed it by moving the clock wire, which that stage must not
# change. The router therefore loads the routed base once here, with the
# rules as the ECO stage routes with them (their M1 and M2 spacing lowered
# to the layers' own, specification section 14.2), and repairs what it
# finds, clock wires included, before any later stage holds them.
set block   [ord::get_db_block]
set relaxed {}
foreach rule [$block getNonDefaultRules] {
  foreach name {M1 M2} {
    set layer      [[ord::get_db_tech] findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule != "NULL" && [$layer_rule getSpacing] > [$layer getSpacing] } {
      lappend relaxed [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
# The router can stop on a pin without access point (DRT-1231) when it loads
# a routed database, also on a net that it was not asked to change (the
# scan enable of a bank flop in the build of release 1.2). The nets of the
# pins that it names lose their wires, and it runs again.
proc route_with_access_retries { args } {
  set block [ord::get_db_block]
  for { set attempt 1 } { 1 } { incr attempt } {
    set log $::env(LOG_DIR)/5_3_route_access_$attempt.log
    utl::teeFileBegin $log
    set failed [catch { detailed_route {*}$args } message]
    utl::teeFileEnd
    if { !$failed } {
      return
    }
    if { $message ne "DRT-1231" || $attempt == 3 } {
      error $message
    }
    set nets {}
    set file [open $log]
    while { [gets $file line] >= 0 } {
      if { [regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin] } {
        set inst [$block findInst $inst_name]
        if { $inst == "NULL" } {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if { $inst != "NULL" && [$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL" } {
          lappend nets [[$inst findITerm $pin] getNet]
        }
      }
    }
    close $file
    if { [llength $nets] == 0 } {
      utl::error FLW 934 "DRT-1231 names no pin of the design ($log)."
    }
    foreach net [lsort -unique $nets] {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 935 "DRT-1231 on [$net getName]: its wire is destroyed and routing runs again."
    }
  }
}

set report $reports/5_3_route_reload_drc.rpt
route_with_access_retries {*}$route_args -output_drc $report
foreach entry $relaxed {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}
# The tree builder's own rules stay in the database unused once the clock
# rule replaces them, so the message counts the rules that nets carry apart.
set rules_on_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    dict incr rules_on_nets [$rule getName]
  }
}
if { [dict size $rules_on_nets] == 0 } {
  set rules_on_nets none
}
utl::info FLW 933 "Routed base loaded again with the M1 and M2 spacing of [llength $relaxed] rule layers lowered (rules on nets: $rules_on_nets): [lindex [read_violations $report] 0] violations left."

# ============================================================================
# Check, remove, route again
# ============================================================================

# Diodes from antenna repair are routed in the same pass as the nets that
# violate spacing or width. The first round reads the report of the pass
# above.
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
  route_with_access_retries {*}$route_args -output_drc $report
}

lassign [read_violations $report] count nets
check_antennas -report_file $reports/5_3_route_repair_antennas.log
utl::info FLW 931 "Route repair: $count violations left."
