# ----------------------------------------------------------------------------
# trial.tcl
# ECO stage stopped before detailed routing
# ----------------------------------------------------------------------------

# Runs the ECO stage as it stands up to detailed routing, places fill as the
# stage does, then counts the disturbed instances, writes the database and
# stops. The stage's detailed_route call is the stop.

# Fill (decaps included) and taps carry no logic and are left out of both
# the count and its denominator, as in sign-off's placed cells, which leave
# out the macros as well.
proc counted {master} {
  expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![$master isBlock]}
}

proc fill_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $state
}

# The base's fill, as the stage removes it
rename remove_fillers base_remove_fillers

proc remove_fillers {args} {
  set ::base_fill [fill_state [ord::get_db_block]]
  base_remove_fillers {*}$args
}

rename detailed_route {}

proc detailed_route {args} {
  upvar #0 instances_before before block block changed changed base_fill base_fill rule_nets rule_nets

  # The stage takes the clock nets' non-default rules off for the router
  # alone; the trial's database keeps them
  if {[info exists rule_nets]} {
    foreach entry $rule_nets {
      lassign $entry net rule
      $net setNonDefaultRule $rule
    }
  }

  # Fill step
  filler_placement $::env(FILL_CELLS)
  set fill [fill_state $block]
  set fill_kept 0
  dict for {name state} $fill {
    if {[dict exists $base_fill $name] && [dict get $base_fill $name] eq $state} {
      incr fill_kept
    }
  }
  puts [format "revb trial: fill     %d in the base, %d after the refill, %d of them unchanged" \
          [dict size $base_fill] [dict size $fill] $fill_kept]

  # Disturbed instances after the fill step
  set counts    [dict create added 0 resized 0 moved 0 removed 0]
  set disturbed [dict create]
  set after     [dict create]
  set total     0
  set report [open $::env(ECO_TRIAL_REPORT) w]
  foreach inst [$block getInsts] {
    if {![counted [$inst getMaster]]} continue
    set name [$inst getName]
    dict set after $name 1
    if {![dict exists $before $name]} {
      dict incr counts added
      dict set disturbed $name 1
      puts $report "added $name"
      continue
    }
    set old [dict get $before $name]
    if {[[$inst getMaster] getName] ne [lindex $old 0]} {
      dict incr counts resized
      dict set disturbed $name 1
      puts $report "resized $name"
    }
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $old 1 2]} {
      dict incr counts moved
      dict set disturbed $name 1
      puts $report "moved $name"
    }
  }
  set left_out 0
  dict for {name state} $before {
    if {![counted [[ord::get_db] findMaster [lindex $state 0]]]} {
      incr left_out
      continue
    }
    incr total
    if {![dict exists $after $name]} {
      dict incr counts removed
      dict set disturbed $name 1
      puts $report "removed $name"
    }
  }
  foreach net $changed {
    puts $report "net [$net getName]"
  }
  close $report

  dict for {kind count} $counts {
    puts [format "revb trial: %-8s %5d" $kind $count]
  }
  puts [format "revb trial: %d of %d placed cells disturbed (%.3f%%), fill and %d taps and macros left out of both" \
          [dict size $disturbed] $total [expr {100.0 * [dict size $disturbed] / $total}] $left_out]
  write_db $::env(ECO_TRIAL_ODB)
  exit 0
}

source $::env(ECO_STAGE_TCL)
