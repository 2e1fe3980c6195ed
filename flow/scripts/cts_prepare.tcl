# ----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire model and SRAM clock pins before CTS
# ----------------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M4 and M5. M5's own values give the tree builder the delays that
# the routed tree has.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives the macros a tree of their own, which clocks them
# well ahead of the flops around them. Their clock pins are taken off the
# net here and joined to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 910 "Disconnected [llength $::sram_clock_pins] SRAM clock pins."

# ============================================================================
# Clock gate clones
# ============================================================================

# A walker's gate clocks 235 registers spread over 140 by 60 um, which the
# tree builder reaches only through two or three levels below the gate. A
# gate whose registers span more than 80 um (width plus height) is cloned,
# and its registers are split among the clones by location (k-means), so
# that each clone drives one compact group. The clones share the original's
# clock, enable and test enable, so every register sees the same function.
set block        [ord::get_db_block]
set micron       [$block getDbUnitsPerMicron]
set group_spread 80.0
set clone_count  0

proc register_span {positions} {
  set xs {}
  set ys {}
  foreach position $positions {
    lappend xs [lindex $position 0]
    lappend ys [lindex $position 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc nearest_centre {position centres} {
  lassign $position x y
  set best 0
  for {set index 0} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres $index] centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$index == 0 || $distance < $shortest} {
      set best     $index
      set shortest $distance
    }
  }
  return $best
}

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue

  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks     {}
  set positions {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lappend sinks $iterm
    lappend positions [lrange [$iterm getAvgXY] 1 2]
  }
  set span [expr {[register_span $positions] / double($micron)}]
  if {$span <= $group_spread} continue

  # Centres seeded in order of x, then ten rounds of k-means
  set groups  [expr {int(ceil($span / $group_spread))}]
  set order   [lsort -integer -indices [lmap position $positions {lindex $position 0}]]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    lappend centres [lindex $positions [lindex $order [expr {int(($group + 0.5) * [llength $sinks] / $groups)}]]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $groups {}]
    foreach position $positions {
      set group [nearest_centre $position $centres]
      lset members $group [concat [lindex $members $group] [list $position]]
    }
    set centres [lmap group_members $members centre $centres {
      if {[llength $group_members] == 0} {
        set centre
      } else {
        list [expr {round([tcl::mathop::+ {*}[lmap p $group_members {lindex $p 0}]] / [llength $group_members])}] \
             [expr {round([tcl::mathop::+ {*}[lmap p $group_members {lindex $p 1}]] / [llength $group_members])}]
      }
    }]
  }

  # The first group stays on the original gate, which moves to its centre
  $gate setLocation {*}[lindex $centres 0]
  set clones [list $gate]
  set nets   [list $gated_net]
  for {set group 1} {$group < $groups} {incr group} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$group"]
    set net   [odb::dbNet_create $block "[$gated_net getName]_clone_$group"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    $clone setLocation {*}[lindex $centres $group]
    $clone setPlacementStatus PLACED
    lappend clones $clone
    lappend nets $net
    incr clone_count
  }
  foreach iterm $sinks position $positions {
    set group [nearest_centre $position $centres]
    if {$group == 0} continue
    $iterm disconnect
    $iterm connect [lindex $nets $group]
  }
}
utl::info FLW 913 "Added $clone_count clock gate clones."

# ============================================================================
# Clock gate size
# ============================================================================

# The RTL's ICGx1 (RVT) took 30 to 50 ps to drive the first buffer of its
# subtree, and on a trial tree from run 9's placement the gated registers
# came last: walker 0's at 342.8 ps, 63 ps after the earliest register. Every
# gate and clone is made an ICGx3 (LVT), which has the same pins.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gate_count  0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
utl::info FLW 918 "Clock gates made [$gate_master getName]: $gate_count."

detailed_placement
