# ----------------------------------------------------------------------------
# eco_route.tcl
# Scripted ECO on the routed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set threads [expr {[env_var_exists_and_non_empty ECO_THREADS] ? $::env(ECO_THREADS) : 6}]
set_thread_count $threads

read_db $::env(ECO_INPUT_ODB)
source [file join [file dirname [info script]] eco_spacing.tcl]
source [file join [file dirname [info script]] eco_rule_wires.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# A metal-only change (ECO_METAL_ONLY = 1) connects cells that the layout
# already holds. It keeps the fill, places nothing and adds no diode, and
# fails on any cell that differs afterwards.
set metal_only [expr {[env_var_exists_and_non_empty ECO_METAL_ONLY] && $::env(ECO_METAL_ONLY)}]

# ============================================================================
# Procedures
# ============================================================================

# Signal nets of two or more pins that have no wires
proc unrouted_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc check_routed { label } {
  set nets [unrouted_nets]
  set names [lmap net [lrange $nets 0 9] { $net getName }]
  utl::info FLW 951 "$label: [llength $nets] signal nets of two or more pins without wires. $names"
  if { [llength $nets] > 0 } {
    utl::error FLW 952 "$label: [llength $nets] signal nets are open."
  }
}

# Instances by name: master, location, orientation and status
proc instance_state { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# Signal nets by name, each with every pin and its shape
proc net_state { } {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Signal nets by name, each with a checksum of its wire's encoding
proc wire_state { } {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    set sum 0
    if { $wire != "NULL" } {
      set length [$wire length]
      for { set i 0 } { $i < $length } { incr i } {
        set sum [expr {($sum * 131 + [$wire getOpcode $i] * 7919 + [$wire getData $i]) % 2147483647}]
      }
      set sum "$length:$sum"
    }
    dict set state [$net getName] $sum
  }
  return $state
}

proc report_timing_state { label } {
  utl::info FLW 953 "Timing $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# A net by its name, or by the name of one of its pins (instance/pin)
proc find_pin_net { block name } {
  set net [$block findNet $name]
  set slash [string last / $name]
  if { $net == "NULL" && $slash > 0 } {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if { $inst != "NULL" } {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if { $iterm != "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Nets that the router names in its DRT-1231 lines, by net or by pin
proc access_failures { log } {
  set block [ord::get_db_block]
  set file [open $log]
  set nets [dict create]
  while { [gets $file line] >= 0 } {
    if { ![string match "*DRT-1231*" $line] } {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trimright $word .,:]
      foreach token [lsort -unique [list $word [string map {\\ {}} $word]]] {
        set net [find_pin_net $block $token]
        if { $net != "NULL" } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $file
  return [dict values $nets]
}

proc destroy_wires { nets } {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ============================================================================
# Input
# ============================================================================

# A routed input must have no open net. The swap of run 9 left five such
# nets, and a later detailed route would have routed them silently.
check_routed "Input"

# Per-corner parasitics, ECO_SPEF_SLOW and ECO_SPEF_FAST, or ECO_SPEF for
# every corner
foreach corner $::env(CORNERS) {
  set variable ECO_SPEF_[string toupper $corner]
  if { [env_var_exists_and_non_empty $variable] } {
    read_spef -corner $corner $::env($variable)
  } elseif { [env_var_exists_and_non_empty ECO_SPEF] } {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# Port budgets count from the tree's mean arrival, read with the parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_timing_state "before the edits"

# ============================================================================
# Edits
# ============================================================================

set filler_count [llength [$block getInsts]]
if { !$metal_only } {
  remove_fillers
}
set filler_count [expr {$filler_count - [llength [$block getInsts]]}]

set instances_before [instance_state]
set nets_before      [net_state]
set wires_before     [wire_state]

# Clock nets and nets with a non-default rule, whose changed shapes are
# measured against the other wires after routing
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] != "NULL" } {
    lappend held_nets $net
  }
}

# Every resized, added or moved cell makes the global router mark its nets,
# and the router removes their wires when it next updates them, in the
# resizer or at -end_incremental. Without incremental mode the resizer
# crashes on the routed database (GlobalRouter::addDirtyNet).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

utl::info FLW 954 "Edit script $::env(ECO_EDIT_TCL)."
source $::env(ECO_EDIT_TCL)

# ============================================================================
# Legalization
# ============================================================================

if { !$metal_only } {
  # Unchanged cells are locked, so that only new, resized and moved cells are
  # placed. The lock is taken off again afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $instances_before [$inst getName]] } {
      continue
    }
    if { [dict get $instances_before [$inst getName]] eq [list [[$inst getMaster] getName] \
           [$inst getLocation] [$inst getOrient] PLACED] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

report_timing_state "after the edits, estimated on changed nets"

# ============================================================================
# Changed nets
# ============================================================================

set nets_after [net_state]

# A net whose set of pins or any pin's shape differs is rerouted
set changed {}
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || $pins ne [dict get $nets_before $name] } {
    lappend changed [$block findNet $name]
  }
}
set destroyed [destroy_wires $changed]
utl::info FLW 955 "[llength $changed] nets with changed pins, $destroyed of them with wires destroyed."

global_route -end_incremental

# The global router removes the wires of nets that it marked, even where no
# pin moved (a swap between threshold voltages), so they are counted here.
# A net with changed pins that had no wire, or that the router routed in
# full at -end_incremental, is not among them.
set reroute [unrouted_nets]
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set marked_alone 0
foreach net $reroute {
  if { ![dict exists $changed_names [$net getName]] } {
    incr marked_alone
  }
}
utl::info FLW 956 "[llength $reroute] nets to route, $marked_alone of them marked by the global router alone."

# ============================================================================
# Detailed routing
# ============================================================================

# The clock nets carry the project's clock rule (cts_repair.tcl), which
# doubles the spacing on M3 to M7 and keeps the layers' own on M1 and M2, so
# the stage routes under the same rule as the base's router. The router rips
# up clock wires too in the windows that it repairs and routes them again
# under the rule. After routing, every net that the stage routed or changed,
# every signal net within a micron of a clock or rule wire's changed shapes,
# and each such clock or rule net are measured against the rule wires on M3
# to M7 (eco_rule_wires.tcl); nets nearer than the rule are routed again,
# and the stage fails on any approach nearer than the rule that is left
# after the last round. The changed clock and rule wires are listed in the
# report.
set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The router may stop with DRT-1231 on a pin without access point, also on
# nets that were not changed. Those nets lose their wires too, and the
# router runs again. The error carries only its number, so the router's log
# is kept in a file of its own to find the pins.
set access_rerouted {}
proc route_with_access_retries { stem } {
  global route_args access_rerouted
  set max_attempts 3
  for { set attempt 1 } { 1 } { incr attempt } {
    set log $::env(LOG_DIR)/${stem}_$attempt.log
    utl::teeFileBegin $log
    set failed [catch { detailed_route {*}$route_args } message]
    utl::teeFileEnd
    if { !$failed } {
      break
    }
    if { $message ne "DRT-1231" || $attempt == $max_attempts } {
      error $message
    }
    set nets [access_failures $log]
    if { [llength $nets] == 0 } {
      utl::error FLW 957 "DRT-1231 names no net of the design ($log)."
    }
    lappend access_rerouted {*}$nets
    utl::info FLW 958 "DRT-1231 on [llength $nets] nets: [lmap net $nets { $net getName }]. Their wires are destroyed and routing runs again."
    destroy_wires $nets
  }
}

rule_wires::keep $held_nets
route_with_access_retries eco_route_drt

# Rerouted nets can break the antenna rules again. A metal-only change may
# not add diodes, so there the count is only reported.
set antenna_left 0
for { set round 1 } { $round <= 3 } { incr round } {
  set antenna_left [check_antennas]
  if { $antenna_left == 0 || $metal_only } {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}

proc unique_nets { nets } {
  set unique [dict create]
  foreach net $nets {
    dict set unique [$net getName] $net
  }
  return [dict values $unique]
}

# Nets that the stage routed or whose wires the router changed, without a rule
proc stage_changed_nets { } {
  global block wires_before reroute access_rerouted spacing_rerouted
  set nets [concat $reroute $access_rerouted $spacing_rerouted]
  set wires_now [wire_state]
  dict for {name sum} $wires_before {
    set net [$block findNet $name]
    if { [dict exists $wires_now $name] && [dict get $wires_now $name] ne $sum
         && [$net getNonDefaultRule] == "NULL" && [$net getSigType] ne "CLOCK" } {
      lappend nets $net
    }
  }
  return [unique_nets $nets]
}

# The nets to measure against the rules: those that the stage changed, the
# signal nets beside the changed shapes of clock and rule wires, and those
# clock and rule nets. Returns {nets beside changed}, where changed maps each
# changed clock or rule net to the number of its shapes removed or added.
proc spacing_nets { } {
  global block
  lassign [rule_wires::changes] changed windows
  set beside [rule_wires::nets_in_windows $windows]
  set nets [stage_changed_nets]
  lappend nets {*}$beside
  foreach name [dict keys $changed] {
    lappend nets [$block findNet $name]
  }
  return [list [unique_nets $nets] $beside $changed]
}

# Nets without a rule that have an approach nearer than a rule, from the
# measurement's report
proc nets_below_rule { nets } {
  global block
  set file [file rootname $::env(ECO_REPORT)]_spacing_round.rpt
  set channel [open $file w]
  measure_clock_spacing $nets $channel {M3 M4 M5 M6 M7}
  close $channel
  set below [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^below (\S+) } $line -> name] } {
      set net [$block findNet $name]
      if { [$net getNonDefaultRule] == "NULL" && [$net getSigType] ne "CLOCK" } {
        dict set below $name $net
      }
    }
  }
  close $channel
  return [dict values $below]
}

# Nets nearer than a rule lose their wires and are routed again, with the
# rules held, up to three rounds
set spacing_rerouted {}
set spacing_rounds 0
set max_spacing_rounds 3
while { 1 } {
  lassign [spacing_nets] measured beside changed_held
  set near [nets_below_rule $measured]
  if { [llength $near] == 0 || $spacing_rounds == $max_spacing_rounds } {
    break
  }
  incr spacing_rounds
  utl::info FLW 964 "Round $spacing_rounds: [llength $near] nets nearer than a rule routed again ([lmap net [lrange $near 0 9] { $net getName }]); [dict size $changed_held] clock or rule wires changed, [llength $beside] nets beside their changed shapes."
  lappend spacing_rerouted {*}$near
  destroy_wires $near
  route_with_access_retries eco_route_spacing_$spacing_rounds
}

# ============================================================================
# Changed cells
# ============================================================================

# Diodes from antenna repair count as added cells
set instances_after [instance_state]

set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name state} $instances_after {
  if { ![dict exists $instances_before $name] } {
    lappend added $name
    continue
  }
  set old [dict get $instances_before $name]
  if { [lindex $state 0] ne [lindex $old 0] } {
    lappend resized $name
  }
  if { [lrange $state 1 2] ne [lrange $old 1 2] } {
    lappend moved $name
  }
}
dict for {name state} $instances_before {
  if { ![dict exists $instances_after $name] } {
    lappend removed $name
  }
}

# ============================================================================
# Fill and output
# ============================================================================

if { !$metal_only } {
  filler_placement $::env(FILL_CELLS)
}

# global_connect passes over cells marked do-not-touch, the spare cells
# among them (flow/scripts/spares.tcl), so their mark is lifted while it runs
set untouchable {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
check_placement

check_routed "Output"

# Untouched nets whose wires the router changed while repairing its windows
set rerouted [dict create]
foreach net [concat $reroute $access_rerouted $spacing_rerouted] {
  dict set rerouted [$net getName] 1
}
set disturbed_wires 0
set wires_after [wire_state]
dict for {name sum} $wires_before {
  if { [dict exists $rerouted $name] || ![dict exists $wires_after $name] } {
    continue
  }
  if { [dict get $wires_after $name] ne $sum } {
    incr disturbed_wires
  }
}

# Clock nets and nets with a non-default rule whose wires the router changed,
# the nets beside their changed shapes, and every net that the stage routed
# or whose wire the router changed, against the clock nets' rules on M3 to M7
lassign [spacing_nets] measured_nets beside_changed clock_changed
set spacing_report [file rootname $::env(ECO_REPORT)]_spacing.rpt
set spacing_file   [open $spacing_report w]
set spacing_below  [measure_clock_spacing $measured_nets $spacing_file {M3 M4 M5 M6 M7}]
close $spacing_file

set violations 0
set file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
while { [gets $file line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr violations
  }
}
close $file

# The database is kept under another name until every check below has
# passed, so that a failed stage leaves no output for make to take
set unchecked $::env(ECO_OUTPUT_ODB).unchecked
file delete -force $::env(ECO_OUTPUT_ODB)
write_db $unchecked

# ============================================================================
# Report
# ============================================================================

set disturbed [lsort -unique [concat $added $resized $moved $removed]]
set total     [dict size $instances_before]
set shifted   [lsort -unique [concat $added $moved]]

set report [open $::env(ECO_REPORT) w]
puts $report [format "%-32s %s" "Input"                           $::env(ECO_INPUT_ODB)]
puts $report [format "%-32s %s" "Edit script"                     $::env(ECO_EDIT_TCL)]
puts $report [format "%-32s %d" "Instances before, without fill"  $total]
puts $report [format "%-32s %d" "Fill cells removed"              $filler_count]
puts $report [format "%-32s %d" "Instances added"                 [llength $added]]
puts $report [format "%-32s %d" "Instances resized"               [llength $resized]]
puts $report [format "%-32s %d" "Instances moved"                 [llength $moved]]
puts $report [format "%-32s %d" "Instances removed"               [llength $removed]]
puts $report [format "%-32s %d" "Instances disturbed"             [llength $disturbed]]
puts $report [format "%-32s %.2f%%" "Share disturbed"               [expr {100.0 * [llength $disturbed] / $total}]]
puts $report [format "%-32s %.2f%%" "Share added or moved"          [expr {100.0 * [llength $shifted] / $total}]]
puts $report [format "%-32s %d" "Nets with changed pins"          [llength $changed]]
puts $report [format "%-32s %d" "Nets rerouted"                   [llength $reroute]]
puts $report [format "%-32s %d" "Nets rerouted after DRT-1231"    [llength $access_rerouted]]
puts $report [format "%-32s %d" "Rounds rerouting nearer nets"    $spacing_rounds]
puts $report [format "%-32s %d" "Nets rerouted in those rounds"   [llength $spacing_rerouted]]
puts $report [format "%-32s %d" "Other nets whose wires changed"  $disturbed_wires]
puts $report [format "%-32s %d" "Clock and rule nets"             [llength $held_nets]]
puts $report [format "%-32s %d" "Clock nets with changed shapes"  [dict size $clock_changed]]
puts $report [format "%-32s %d" "Nets beside their changed shapes" [llength $beside_changed]]
puts $report [format "%-32s %d" "Nets measured against the rules" [llength $measured_nets]]
puts $report [format "%-32s %d" "Routing violations left"         $violations]
puts $report [format "%-32s %d" "Approaches nearer than a rule"   $spacing_below]
puts $report [format "%-32s %d" "Open signal nets"                [llength [unrouted_nets]]]
puts $report [format "%-32s %d" "Nets with antenna violations"    $antenna_left]
puts $report ""
foreach {title names} [list added $added resized $resized moved $moved removed $removed] {
  foreach name $names {
    puts $report "$title $name"
  }
}
foreach net $reroute {
  puts $report "rerouted [$net getName]"
}
dict for {name count} $clock_changed {
  puts $report "clock_changed $name $count"
}
foreach net $measured_nets {
  puts $report "measured [$net getName]"
}
close $report

if { [dict size $clock_changed] > 0 } {
  utl::info FLW 961 "[dict size $clock_changed] clock or rule nets whose wires the router changed, measured with the [llength $beside_changed] nets beside their changed shapes: [lrange [dict keys $clock_changed] 0 9]"
}

if { $violations > 0 } {
  utl::error FLW 959 "$violations routing violations are left ($::env(REPORTS_DIR)/eco_route_drc.rpt)."
}

if { $metal_only && [llength $disturbed] > 0 } {
  utl::error FLW 965 "A metal-only change disturbed [llength $disturbed] instances: [lrange $disturbed 0 9]."
}

if { $metal_only && $antenna_left > 0 } {
  utl::error FLW 966 "$antenna_left nets break the antenna rules after a metal-only change."
}

if { $spacing_below > 0 } {
  utl::error FLW 962 "$spacing_below approaches of changed wires to clock wires are nearer than the clock nets' rule ($spacing_report)."
}

file rename -force $unchecked $::env(ECO_OUTPUT_ODB)
