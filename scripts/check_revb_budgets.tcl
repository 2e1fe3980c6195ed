#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# check_revb_budgets.tcl
# Revision B port budgets in its constraints
# ----------------------------------------------------------------------------

# Usage: check_revb_budgets.tcl -database DATABASE.odb -base DIR -revb DIR [-out FOLDER]
# DIR holds func.sdc and shift.sdc of a revision.

# Target                 Value
set request_budget       555.0
set response_budget      600.0

array set option {-database {} -base constraints -revb eco -out build/checks/revb_budgets}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "usage: check_revb_budgets.tcl -database DATABASE.odb -base DIR -revb DIR \[-out FOLDER\]"
    exit 2
  }
  set option($name) $value
}
set out [file normalize $option(-out)]
file mkdir $out

proc finish {verdict} {
  puts "REVB BUDGETS $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ============================================================================
# Constraints as the timer reads them
# ============================================================================

# Each SDC is read on the database and written out again, one port a line,
# so that sourced files, variables and later overrides are all resolved.
proc resolved {sdc name} {
  global option out
  set script [file join $out $name.tcl]
  set channel [open $script w]
  puts $channel "foreach file \[glob \$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*\] {"
  puts $channel "  if {!\[string match *SRAM* \$file\]} { read_liberty \$file }"
  puts $channel "}"
  puts $channel "foreach macro {fakeram_32x46 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {"
  puts $channel "  read_liberty \$::env(FLOW_HOME)/platforms/asap7/lib/NLDM/\$macro.lib"
  puts $channel "}"
  puts $channel "read_db [file normalize $option(-database)]"
  puts $channel "read_sdc [file normalize $sdc]"
  puts $channel "write_sdc -no_timestamp [file join $out $name.sdc]"
  close $channel
  if {[catch {exec openroad -no_init -no_splash -exit $script > [file join $out $name.log] 2>@1}]
      || ![file exists [file join $out $name.sdc]]} {
    puts "no constraints written for $sdc, see [file join $out $name.log]"
    finish FAIL
  }

  # Port -> {input|output} {min|max} value
  set delays [dict create]
  set channel [open [file join $out $name.sdc]]
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) .*-(min|max) .*\[get_ports \{(.+)\}\]$} $line \
            -> direction value bound ports]} continue
    foreach port $ports {
      dict set delays $port $direction $bound $value
    }
  }
  close $channel
  return $delays
}

set failures 0
proc verdict {item passed detail} {
  upvar #0 failures failures
  puts [format "%-4s  %-26s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# Least -max delay of the ports matching a pattern, and the port
proc least {delays pattern direction} {
  set value ""
  set where ""
  dict for {port bounds} $delays {
    if {![string match $pattern $port] || ![dict exists $bounds $direction max]} continue
    set delay [dict get $bounds $direction max]
    if {$value eq "" || $delay < $value} {
      set value $delay
      set where $port
    }
  }
  list $value $where
}

# ============================================================================
# Budgets by mode
# ============================================================================

foreach mode {func shift} {
  set base [resolved [file join $option(-base) $mode.sdc] base_$mode]
  set revb [resolved [file join $option(-revb) $mode.sdc] revb_$mode]

  if {$mode eq "func"} {
    set request_inputs  {req_valid req_addr* req_window* req_tag* req_write}
    set response_outputs {resp_valid resp_tag* resp_addr* resp_device* resp_fault*}
    foreach {group patterns direction budget} [list request $request_inputs input $request_budget \
                                                response $response_outputs output $response_budget] {
      foreach pattern $patterns {
        lassign [least $revb $pattern $direction] value port
        if {$value eq ""} {
          verdict "$mode $group" 0 "no $direction delay on $pattern"
          continue
        }
        verdict "$mode $group" [expr {$value >= $budget}] \
          [format "%s -max %.1f ps at least, budget %.0f ps" $pattern $value $budget]
      }
    }
  }

  # The ready signals, and every port in mode shift, keep the base's values
  set ports [expr {$mode eq "func" ? {req_ready resp_ready} : [dict keys $base]}]
  set differ {}
  foreach port $ports {
    set old [expr {[dict exists $base $port] ? [dict get $base $port] : "none"}]
    set new [expr {[dict exists $revb $port] ? [dict get $revb $port] : "none"}]
    if {$old eq "none" || $old ne $new} {
      lappend differ "$port ($old against $new)"
    }
  }
  verdict "$mode as base" [expr {![llength $differ]}] \
    "[llength $ports] ports compared, [llength $differ] differ [lrange $differ 0 3]"
}

if {$failures} {
  finish FAIL
}
finish PASS
