# ----------------------------------------------------------------------------
# c1_timing.tcl
# Setup and hold of the paths that change C1 touches, and the wire by layer
# of the nets that the ECO stage rerouted
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Pins of the changed logic: the injection registers' inputs, the read-back
# bit and the fill word's check bit at their loads, and the new register
set pins {}
foreach name {u_config/u_regs/inject_single$_SDFFE_PP0P_ u_config/u_regs/inject_double$_SDFFE_PP0P_} {
  lappend pins "$name/D"
}
foreach name [list {u_config/read_value\[2\]} {u_lookup/fill_word\[40\]} c1_read_value c1_fill_parity c1_check_next] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

foreach pin [lsort -unique $pins] {
  set setup [get_property [get_pins $pin] slack_max]
  set hold  [get_property [get_pins $pin] slack_min]
  puts [format "path %-60s setup %8.1f  hold %8.1f" $pin $setup $hold]
}

# Wire of each net that the ECO report lists as rerouted, by layer, from the
# database's wire segments (a segment's length includes its end extensions).
# A net that C1 creates has no wire on the revision before the change.
set report [open $::env(TIMING_ECO_REPORT)]
set nets {}
while {[gets $report line] >= 0} {
  if {[regexp {^rerouted (\S+)$} $line -> name]} {
    lappend nets $name
  }
}
close $report
if {[llength $nets] == 0} {
  error "no rerouted net in $::env(TIMING_ECO_REPORT)"
}
set units [$block getDbUnitsPerMicron]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts [format "wire %-40s absent" $name]
    continue
  }
  array unset length
  set vias 0
  set walk [odb::dbWirePathItr]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} {
        incr vias
        continue
      }
      set layer [[$segment getTechLayer] getName]
      if {![info exists length($layer)]} {
        set length($layer) 0
      }
      set length($layer) [expr {$length($layer) + [$segment getLength]}]
    }
  }
  set layers {}
  set total 0.0
  foreach layer [lsort [array names length]] {
    set um [expr {double($length($layer)) / $units}]
    set total [expr {$total + $um}]
    lappend layers [format "%s %.2f" $layer $um]
  }
  puts [format "wire %-40s total %8.2f um  vias %3d  %s" $name $total $vias [join $layers ", "]]
}
