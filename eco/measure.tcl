# ----------------------------------------------------------------------------
# measure.tcl
# Port-path slack of a database at one corner
# ----------------------------------------------------------------------------

# Usage: MEASURE_ODB=file MEASURE_SDC=file MEASURE_CORNER=slow|fast
#        MEASURE_SPEF=file [MEASURE_EDIT=script] [MEASURE_ESTIMATED=net list]
#        openroad -no_init -exit eco/measure.tcl

# One corner a session, as in sign-off. The SDC gives sign-off's derates,
# uncertainty and port environment. MEASURE_SPEF should be sign-off's own
# extraction of the database at that corner where one exists. Sign-off reads
# its own copy of the sequential cells' Liberty, and on run 9 it found no
# hold slack at FF below 7.2 ps where this script reads 5.1 ps at req_addr.

# MEASURE_EDIT is applied to the database first. The nets of every pin and
# cell that it moves, and the nets named in MEASURE_ESTIMATED (one a line),
# take placement estimates, and every other net the SPEF, so that a moved
# pin or cell is not timed with the wires it had before.

set corner [dict get {slow SS fast FF} $::env(MEASURE_CORNER)]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The file dates are those that the flow reads
foreach vt {LVT RVT SLVT} {
  foreach family [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$family
  }
}
foreach macro {fakeram_32x46 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

set estimated [dict create]
if {[info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} {
  set places [dict create]
  foreach bterm [$block getBTerms] {
    dict set places [$bterm getName] [[$bterm getBBox] ll]
  }
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  source $::env(MEASURE_EDIT)
  foreach bterm [$block getBTerms] {
    if {[dict get $places [$bterm getName]] ne [[$bterm getBBox] ll] && [$bterm getNet] ne "NULL"} {
      dict set estimated [[$bterm getNet] getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          dict set estimated [[$iterm getNet] getName] 1
        }
      }
    }
  }
}

# ============================================================================
# Parasitics
# ============================================================================

set spef $::env(MEASURE_SPEF)
if {[info exists ::env(MEASURE_ESTIMATED)] && $::env(MEASURE_ESTIMATED) ne ""} {
  set channel [open $::env(MEASURE_ESTIMATED)]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set estimated $line 1
    }
  }
  close $channel
}

set plain [dict create]
dict for {name -} $estimated {
  dict set plain [string map {\\ {}} $name] 1
}

if {[dict size $estimated]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement

  # A copy of the SPEF without the estimated nets. A later read_spef keeps
  # the estimates of nets that it does not name.
  set work [expr {[info exists ::env(MEASURE_WORK)] ? $::env(MEASURE_WORK) : "build/eco/measure"}]
  file mkdir $work
  set copy [file join $work kept_[pid].spef]
  set input  [open $spef]
  set output [open $copy w]
  set names  [dict create]
  set state  header
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$state eq "header" && [string match {\*NAME_MAP*} $line]} {
      set state map
    } elseif {$state eq "map" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $plain [string map {\\ {}} $name]]} {
        dict set names $index 1
      }
    } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set state [expr {[dict exists $names $index] ? "skip" : "net"}]
      if {$state eq "skip"} {
        incr dropped
      }
    }
    if {$state ne "skip"} {
      puts $output $line
    } elseif {$line eq "*END"} {
      set state net
    }
  }
  close $input
  close $output
  puts "parasitics: [dict size $estimated] nets estimated from placement, $dropped of them left out of [file tail $spef]"
  set parasitics $copy
} else {
  set parasitics $spef
}
read_spef $parasitics

# The parasitics are read before the SDC, since the SDC takes its reference
# register from the mean clock arrival, which counts the wires. They are
# read again after it, because a port load set after the parasitics is not
# timed until they are read again.
#
# In mode shift the case analysis on scan_en is lifted. OpenSTA passes no
# clock edge through a clock gate whose SE input is held at 1, so with it
# the gated registers would go untimed and the mean arrival would count the
# ungated ones alone. Free, scan_en lets every flop be timed on its data and
# on its scan input, which holds every path of mode shift.
proc sdc_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set directory [file dirname [file normalize $path]]
  while { [regexp -line {^source \[file join \[file dirname \[info script\]\] (.*)\]$} $text line parts] } {
    set included [sdc_text [file join $directory {*}$parts]]
    set text [string map [list $line $included] $text]
  }
  return $text
}
set constraints [sdc_text $::env(MEASURE_SDC)]
regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $constraints {} constraints
set work [expr {[info exists ::env(MEASURE_WORK)] ? $::env(MEASURE_WORK) : "build/eco/measure"}]
file mkdir $work
set sdc_copy [file join $work constraints_[pid].sdc]
set channel [open $sdc_copy w]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $sdc_copy
file delete $sdc_copy
set_propagated_clock [all_clocks]
read_spef $parasitics
if {$parasitics ne $spef} {
  file delete $parasitics
}

# ============================================================================
# Port paths
# ============================================================================

set groups [dict create \
  "request inputs"  {req_valid req_addr[*] req_window[*] req_tag[*] req_write} \
  "req_ready"       {req_ready} \
  "response outputs" {resp_valid resp_tag[*] resp_addr[*] resp_device[*] resp_fault[*]} \
  "resp_ready"      {resp_ready} \
  "table inputs"    {tbl_req_ready tbl_resp_valid tbl_resp_data[*] tbl_resp_id[*] tbl_resp_error} \
  "table outputs"   {tbl_req_valid tbl_req_addr[*] tbl_req_id[*] tbl_resp_ready}]

proc worst {ports property} {
  set value INF
  set where ""
  foreach port $ports {
    set slack [get_property $port $property]
    if {$slack eq "INF"} continue
    if {$value eq "INF" || $slack < $value} {
      set value $slack
      set where [get_full_name $port]
    }
  }
  return [list $value $where]
}

puts "corner $corner, parasitics [file tail $spef]"
set results {}
set worst_ports {}
puts [format "%-18s %10s  %-22s %10s  %-22s" group setup_ps "" hold_ps ""]
dict for {group names} $groups {
  # Unread inputs have an arrival but no endpoint, so they are left out
  set ports {}
  foreach port [get_ports $names] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
      lappend ports $port
    }
  }
  lassign [worst $ports slack_max] setup setup_port
  lassign [worst $ports slack_min] hold hold_port
  puts [format "%-18s %10.1f  %-22s %10.1f  %-22s" $group $setup $setup_port $hold $hold_port]
  lappend results [format "result|%s|%s|%.1f|%.1f" $corner $group $setup $hold]
  foreach port $ports {
    if {[get_full_name $port] eq $setup_port} {
      lappend worst_ports $port
    }
  }
}
puts [join $results \n]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# Worst setup path of each group, with its clock paths and their derates
foreach port $worst_ports {
  if {[get_property $port direction] eq "input"} {
    report_checks -path_delay max -from $port -format full_clock_expanded -digits 1
  } else {
    report_checks -path_delay max -to $port -format full_clock_expanded -digits 1
  }
}
