# ----------------------------------------------------------------------------
# trial.tcl
# ECO stage stopped before detailed routing
# ----------------------------------------------------------------------------

# Runs the ECO stage as it stands up to detailed routing, then writes the
# database and the cells that the edits disturbed, and stops. The stage's
# detailed_route call is the stop.
rename detailed_route {}

proc detailed_route {args} {
  upvar #0 instances_before before block block changed changed
  set counts    [dict create added 0 resized 0 moved 0 removed 0]
  set disturbed [dict create]
  set after     [dict create]
  set report [open $::env(ECO_TRIAL_REPORT) w]
  foreach inst [$block getInsts] {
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
  dict for {name state} $before {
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

  set total [dict size $before]
  dict for {kind count} $counts {
    puts [format "revb trial: %-8s %5d" $kind $count]
  }
  puts [format "revb trial: %d of %d instances disturbed (%.2f%%), fill left out" \
          [dict size $disturbed] $total [expr {100.0 * [dict size $disturbed] / $total}]]
  write_db $::env(ECO_TRIAL_ODB)
  exit 0
}

source $::env(ECO_STAGE_TCL)
