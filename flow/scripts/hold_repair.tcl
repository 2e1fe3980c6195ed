# ----------------------------------------------------------------------------
# hold_repair.tcl
# Hold repair on extracted parasitics, as an ECO edit
# ----------------------------------------------------------------------------

# Sourced by eco_route.tcl once the routed database, its extraction and the
# repair SDC are read. The repair SDC is the functional one with scan_en
# left free, so that shift paths are repaired too, and with every port's
# minimum delay lowered by the difference of the two margins, so that port
# paths are repaired to HOLD_PORT_MARGIN and internal paths to
# HOLD_INTERNAL_MARGIN (specification, section 14).

source [file join [file dirname [info script]] hold_groups.tcl]

set port_margin     $::env(HOLD_PORT_MARGIN)
set internal_margin $::env(HOLD_INTERNAL_MARGIN)
set port_extra      [expr {$port_margin - $internal_margin}]

# Nets that the resizer changes take placement estimates, all others keep
# the extraction. estimate_parasitics makes placement the resizer's source
# of parasitics, and the extraction is then read again over it.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Figures against the specification's SDC: ports are timed here with their
# minimum delays lowered by port_extra, which is added back
proc hold_stage_report { label } {
  upvar #0 port_extra port_extra
  set channel [open $::env(HOLD_SUMMARY) a]
  puts $channel "== $label"
  puts $channel [format "%-18s %-7s %9s  %s" group corner hold_ps "worst path"]
  foreach corner $::env(CORNERS) {
    dict for {group worst} [hold_group_slacks $corner] {
      lassign $worst slack from to
      if { $group ne "internal" && $slack ne "INF" } {
        set slack [expr {$slack + $port_extra}]
      }
      puts $channel [format "%-18s %-7s %9s  %s -> %s" $group $corner [hold_format $slack] $from $to]
    }
  }
  close $channel
}

hold_stage_report "before hold repair, extracted"

# The flow's own list, which the stages of ORFS set for themselves
set_dont_use $::env(DONT_USE_CELLS)

# Worst input-pin slew over every corner, and the pin
proc worst_input_slew { } {
  set worst 0
  set where ""
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

# Slew on the extraction, before hold. The routed wires of a net with many
# pins can come out much slower than the global route's estimate: on
# run 17's base the scan enable of bank 0's entries (a BUFx10 driving 65 pins
# over 82 um of wire) read 348 ps at FF against the Liberty limit of 320 ps,
# where the global route's repair, with a margin of 20%, had estimated it
# under 256 ps. The same margin is applied here to the extraction.
set slew_before [worst_input_slew]
set slew_count  [llength [$block getInsts]]
repair_design -slew_margin $::env(HOLD_SLEW_MARGIN) -cap_margin 0 -verbose
set slew_count  [expr {[llength [$block getInsts]] - $slew_count}]
set slew_after  [worst_input_slew]
set channel [open $::env(HOLD_SUMMARY) a]
puts $channel "== slew repair on the extraction, margin $::env(HOLD_SLEW_MARGIN)%: $slew_count buffers added"
puts $channel [format "worst input slew before %.1f ps at %s" {*}$slew_before]
puts $channel [format "worst input slew after  %.1f ps at %s, the changed nets estimated" {*}$slew_after]
close $channel

repair_timing -hold -hold_margin $internal_margin -setup_margin 0 -verbose

hold_stage_report "after hold repair, extracted with the changed nets estimated"

# ============================================================================
# Added cells and the paths they serve
# ============================================================================

# Each added buffer with the worst hold path through its output, at any
# corner, against the repair SDC
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $instances_before [$inst getName]] } {
    lappend added $inst
  }
}

set channel [open $::env(HOLD_SUMMARY) a]
puts $channel "== added cells: [llength $added]"
foreach inst $added {
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [hold_worst [find_timing_paths -path_delay min -through $output -group_path_count 1]] slack from to
  puts $channel [format "%-24s %-22s %9s  %s -> %s" [$inst getName] [[$inst getMaster] getName] \
    [hold_format $slack] $from $to]
}
close $channel
