#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl
# Stand-alone hand-off SDC against the project's SDC
# ----------------------------------------------------------------------------

# Usage: check_handoff_sdc.tcl -database DATABASE.odb -handoff DIR -constraints DIR
#          -libraries FILE -out DIR [-standalone DIR] [-modes LIST] [-corners LIST]
# DIR of -constraints holds the project's func.sdc and shift.sdc, the
# hand-off folder the netlist, the SPEF of each corner and, unless
# -standalone names another folder, the stand-alone SDC of each mode and
# corner. FILE holds one line a corner: its name and its Liberty files.

# ============================================================================
# Session of one side
# ============================================================================

# The driver below runs this file again inside openroad (the project's SDC
# on the database, as sign-off reads it) and inside sta (the stand-alone SDC
# on the hand-off netlist). Each session writes the worst setup and hold
# slack of every port to its result file.
if {[info exists ::env(HANDOFF_CHECK_SIDE)]} {
  set side   $::env(HANDOFF_CHECK_SIDE)
  set corner $::env(HANDOFF_CHECK_CORNER)

  define_corners $corner
  foreach library $::env(HANDOFF_CHECK_LIBRARIES) {
    read_liberty -corner $corner $library
  }
  if {$side eq "project"} {
    read_db $::env(HANDOFF_CHECK_DATABASE)
  } else {
    read_verilog $::env(HANDOFF_CHECK_NETLIST)
    link_design kyneton_rtw
  }

  puts "check begin"
  read_spef $::env(HANDOFF_CHECK_SPEF)
  if {$side eq "project"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(HANDOFF_CHECK_SDC)
  puts "check end"

  set result [open $::env(HANDOFF_CHECK_RESULT) w]
  if {$side eq "project"} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      puts $result [list reference {*}[split $key ,]]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $result [list port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $result complete
  close $result
  exit
}

# ============================================================================
# Options
# ============================================================================

# Both sides read the same Liberty, parasitics and constraint values. On the
# routed base they gave every port the same slack to the last digit written
# (1e-6 ps), so 0.1 ps leaves room for rounding and still catches any budget
# or reference pin that differs by a figure that matters.
# Target                 Value
set tolerance            0.1

set usage "usage: check_handoff_sdc.tcl -database DATABASE.odb -handoff DIR -constraints DIR\
           -libraries FILE -out DIR \[-standalone DIR\] \[-modes LIST\] \[-corners LIST\]"
array set option {-database {} -handoff {} -constraints {} -libraries {} -out {} -standalone {}
                  -modes {func shift} -corners {slow typ fast}}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr $usage
    exit 2
  }
  set option($name) $value
}
foreach name {-database -handoff -constraints -libraries -out} {
  if {$option($name) eq ""} {
    puts stderr $usage
    exit 2
  }
}
if {$option(-standalone) eq ""} {
  set option(-standalone) $option(-handoff)
}

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]
foreach name {-database -handoff -constraints -libraries -out -standalone} {
  if {[file pathtype $option($name)] eq "relative"} {
    set option($name) [file join [pwd] $option($name)]
  }
}
file mkdir $option(-out)

# Sign-off reads the SDC from the project's root
cd $root

set failures 0
proc verdict {passed line} {
  upvar #0 failures failures
  puts [format "%-4s  %s" [expr {$passed ? "ok" : "FAIL"}] $line]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  upvar #0 failures failures
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts "HANDOFF SDC $verdict"
  exit [expr {$failures ? 1 : 0}]
}

set libraries [dict create]
if {[catch {open $option(-libraries)} file]} {
  verdict 0 "no Liberty list: $file"
  finish
}
foreach line [split [read $file] \n] {
  if {[llength $line]} {
    dict set libraries [lindex $line 0] [lrange $line 1 end]
  }
}
close $file

# ============================================================================
# Sessions
# ============================================================================

# Both sides of one mode and corner run at the same time
proc run_pair {mode corner} {
  global option libraries script
  set netlist    $option(-handoff)/kyneton_rtw.v
  set parasitics $option(-handoff)/kyneton_rtw_$corner.spef
  set standalone $option(-standalone)/kyneton_rtw_${mode}_$corner.sdc
  set project    $option(-constraints)/$mode.sdc

  set missing {}
  foreach path [list $option(-database) $netlist $parasitics $standalone $project] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
  if {![dict exists $libraries $corner] || ![llength [dict get $libraries $corner]]} {
    lappend missing "Liberty of $corner"
  }
  if {[llength $missing]} {
    verdict 0 "$mode $corner: missing [join $missing {, }]"
    return {}
  }

  set ::env(HANDOFF_CHECK_CORNER)    $corner
  set ::env(HANDOFF_CHECK_LIBRARIES) [dict get $libraries $corner]
  set ::env(HANDOFF_CHECK_SPEF)      $parasitics
  set channels {}
  foreach side {project standalone} {
    set stem $option(-out)/${mode}_${corner}_$side
    file delete $stem.txt
    set ::env(HANDOFF_CHECK_SIDE)   $side
    set ::env(HANDOFF_CHECK_RESULT) $stem.txt
    if {$side eq "project"} {
      set ::env(HANDOFF_CHECK_DATABASE) $option(-database)
      set ::env(HANDOFF_CHECK_SDC)      $project
      set command [list openroad -no_init -no_splash -exit -threads 2 $script]
    } else {
      set ::env(HANDOFF_CHECK_NETLIST) $netlist
      set ::env(HANDOFF_CHECK_SDC)     $standalone
      set command [list sta -no_init -no_splash -exit $script]
    }
    dict set channels $side [open "|$command >& [list $stem.log]" w]
  }
  unset ::env(HANDOFF_CHECK_SIDE)

  set results {}
  dict for {side channel} $channels {
    set status [catch {close $channel} message]
    dict set results $side [read_result $mode $corner $side $status $message]
  }
  return $results
}

# {references {clock pin} ports {port {setup hold}}}, or empty where the
# session failed or read its files with a warning
proc read_result {mode corner side status message} {
  global option
  set stem $option(-out)/${mode}_${corner}_$side
  set label "$mode $corner $side"
  if {$status} {
    verdict 0 "$label: session failed ([string trim $message]), see $stem.log"
    return {}
  }

  set file [open $stem.log]
  set log [read $file]
  close $file
  set begin [string first "\ncheck begin\n" $log]
  set end   [string first "\ncheck end\n" $log]
  if {$begin < 0 || $end < $begin} {
    verdict 0 "$label: the session did not read its SPEF and SDC, see $stem.log"
    return {}
  }
  set reading [string range $log $begin $end]
  set warnings [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR)[^\]]*\]|Warning|Error).*$} $reading]
  if {[llength $warnings]} {
    verdict 0 "$label: [llength $warnings] warnings reading SPEF and SDC, first: [lindex $warnings 0]"
    return {}
  }

  if {![file exists $stem.txt]} {
    verdict 0 "$label: no result, see $stem.log"
    return {}
  }
  set file [open $stem.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "complete"} {
    verdict 0 "$label: result incomplete, see $stem.log"
    return {}
  }
  set references [dict create]
  set ports [dict create]
  foreach line [lrange $lines 0 end-1] {
    switch -- [lindex $line 0] {
      reference { dict set references [lindex $line 1] [lindex $line 2] }
      port      { dict set ports [lindex $line 1] [lrange $line 2 3] }
      default {
        verdict 0 "$label: unparsed result line $line"
        return {}
      }
    }
  }
  if {![dict size $ports]} {
    verdict 0 "$label: no ports in the result"
    return {}
  }
  return [dict create references $references ports $ports]
}

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# ============================================================================
# Comparison by port
# ============================================================================

foreach mode $option(-modes) {
  foreach corner $option(-corners) {
    set start [clock seconds]
    set results [run_pair $mode $corner]
    set seconds [expr {[clock seconds] - $start}]
    if {![dict exists $results project] || ![dict exists $results standalone]
        || ![dict size [dict get $results project]] || ![dict size [dict get $results standalone]]} {
      verdict 0 "$mode $corner: no comparison ($seconds s)"
      continue
    }
    set project    [dict get $results project ports]
    set standalone [dict get $results standalone ports]

    dict for {clock pin} [dict get $results project references] {
      puts "      $mode $corner reference $clock $pin"
    }

    set names [lsort -dictionary -unique [concat [dict keys $project] [dict keys $standalone]]]
    set differ 0
    set timed_ports 0
    set largest 0.0
    set largest_at "none"
    foreach name $names {
      if {![dict exists $project $name] || ![dict exists $standalone $name]} {
        set where [expr {[dict exists $project $name] ? "stand-alone" : "project"}]
        verdict 0 "$mode $corner $name: missing on the $where side"
        incr differ
        continue
      }
      set problems {}
      set any 0
      foreach check {setup hold} old [dict get $project $name] new [dict get $standalone $name] {
        if {[timed $old] && [timed $new]} {
          set any 1
          set difference [expr {abs($new - $old)}]
          if {$difference > $largest} {
            set largest $difference
            set largest_at "$check $name"
          }
          if {$difference > $tolerance} {
            lappend problems [format "%s %.3f against %.3f ps" $check $old $new]
          }
        } elseif {[timed $old] || [timed $new] || $old ne $new} {
          lappend problems "$check $old against $new"
        }
      }
      incr timed_ports $any
      if {[llength $problems]} {
        verdict 0 "$mode $corner $name: [join $problems {, }] (project against stand-alone)"
        incr differ
      }
    }
    if {!$timed_ports} {
      verdict 0 "$mode $corner: no port has a timed path on either side"
      continue
    }
    verdict [expr {!$differ}] [format "%s %s: %d ports, %d timed, %d differ, largest difference %.4f ps (%s), %d s" \
      $mode $corner [llength $names] $timed_ports $differ $largest $largest_at $seconds]
  }
}

finish
