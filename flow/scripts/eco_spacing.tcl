# ----------------------------------------------------------------------------
# eco_spacing.tcl
# Spacing of wires to wires under a non-default rule
# ----------------------------------------------------------------------------

# Sourced, the file only defines procedures. Run as the session's script
# (openroad -exit eco_spacing.tcl) it reads SPACING_ODB and checks the nets
# listed in SPACING_NETS, on the layers of SPACING_LAYERS or on all, with its
# report in SPACING_REPORT. SPACING_TRACE=1 traces every rule wire instead,
# and SPACING_FAULT_ODB writes the deliberate fault with its list of nets.
# Shapes are lists {layer xMin yMin xMax yMax kind owner} in database units.

namespace eval clock_spacing {
  variable path_iterator   ""
  variable path            ""
  variable path_shape      ""
  variable decoder         ""
  variable rect_opcode     14
  variable opcode_mask     31
}

# ============================================================================
# Shapes
# ============================================================================

# Metal boxes of a via on routing layers, relative to its lower left corner
proc clock_spacing::via_boxes { via } {
  variable via_cache
  if { [info exists via_cache($via)] } {
    return $via_cache($via)
  }
  set bbox  [$via getBBox]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    lappend boxes [list [$layer getName] \
      [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
      [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
  }
  set via_cache($via) $boxes
  return $boxes
}

proc clock_spacing::placed_via { via x y owner } {
  set shapes {}
  foreach box [via_boxes $via] {
    lassign $box layer x0 y0 x1 y1
    lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] via $owner]
  }
  return $shapes
}

# Segments with their width and extensions, via metal and patches of a
# net's routed wire. The path iterator leaves out the patches (RECT), so
# they are read from the wire's encoding: each holds four offsets from the
# point before it, in the same order as the decoder meets them.
proc clock_spacing::wire_shapes { net } {
  variable path_iterator
  variable path
  variable path_shape
  variable rect_opcode
  variable opcode_mask
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set name [$net getName]
  if { $path_iterator eq "" } {
    set path_iterator [odb::dbWirePathItr]
    set path          [odb::dbWirePath]
    set path_shape    [odb::dbWirePathShape]
  }

  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes {*}[placed_via $via [$shape xMin] [$shape yMin] $name]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire $name]
      }
    }
  }

  set rects {}
  set length [$wire length]
  for { set i 0 } { $i < $length } { incr i } {
    if { ([$wire getOpcode $i] & $opcode_mask) == $rect_opcode } {
      lappend rects $i
    }
  }
  if { [llength $rects] > 0 } {
    variable decoder
    if { $decoder eq "" } {
      set decoder [odb::dbWireDecoder]
    }
    $decoder begin $wire
    set x 0
    set y 0
    set layer ""
    while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
      if { $opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT \
                         $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] } {
        set layer [[$decoder getLayer] getName]
      } elseif { $opcode == $::odb::dbWireDecoder_POINT } {
        lassign [$decoder getPoint] x y
      } elseif { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint_ext] x y
      } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
        set i     [lindex $rects 0]
        set rects [lrange $rects 1 end]
        lappend shapes [list $layer \
          [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
          [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}] \
          wire $name]
      }
    }
  }
  return $shapes
}

# Boxes of a net's special wires: rails, straps and their vias
proc clock_spacing::special_shapes { net } {
  set shapes {}
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[placed_via $via [$box xMin] [$box yMin] $name]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] special $name]
      }
    }
  }
  return $shapes
}

# Pin and obstruction boxes of a master on routing layers, each as
# {terminal layer xMin yMin xMax yMax}, with an empty terminal for an
# obstruction. The shape iterator of an instance terminal never ends in
# this build, so the master's boxes are placed by hand.
proc clock_spacing::master_boxes { master } {
  variable master_cache
  if { [info exists master_cache($master)] } {
    return $master_cache($master)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [$layer getType] eq "ROUTING" } {
          lappend boxes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getType] eq "ROUTING" } {
      lappend boxes [list "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set master_cache($master) $boxes
  return $boxes
}

# A master's box in the block's coordinates
proc clock_spacing::place_box { orient ox oy x0 y0 x1 y1 } {
  switch $orient {
    R0      { set box [list $x0 $y0 $x1 $y1] }
    R90     { set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
    R180    { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    R270    { set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
    MY      { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    MYR90   { set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
    MX      { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MXR90   { set box [list $y0 $x0 $y1 $x1] }
    default { error "unknown orientation $orient" }
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
}

# Pin and obstruction shapes of an instance, each pin shape owned by the
# net of its terminal
proc clock_spacing::instance_shapes { inst } {
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  lassign [$transform getOffset] ox oy
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set nets [[$iterm getMTerm] getName] [expr {$net == "NULL" ? "" : [$net getName]}]
  }
  set shapes {}
  foreach box [master_boxes [$inst getMaster]] {
    lassign $box term layer x0 y0 x1 y1
    set placed [place_box $orient $ox $oy $x0 $y0 $x1 $y1]
    if { $term eq "" } {
      lappend shapes [list $layer {*}$placed obstruction "" ""]
    } else {
      lappend shapes [list $layer {*}$placed pin [dict get $nets $term] $term]
    }
  }
  return $shapes
}

proc clock_spacing::bterm_shapes { bterm } {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        pin [[$bterm getNet] getName]]
    }
  }
  return $shapes
}

# ============================================================================
# Rule wires
# ============================================================================

# Every net with a non-default rule, each shape of its wire binned on a grid
# of one micrometre, with the spacing of the net's rule on the shape's layer.
# A layer that the rule does not name keeps the layer's own spacing.
proc clock_spacing::load_rules { block } {
  variable rule_count
  variable rule_nets
  variable rule_shape
  variable rule_bins
  variable any_bins
  variable rule_spacing
  variable own_spacing
  variable layer_width
  variable max_spacing
  variable bin_size
  variable micron
  variable rule_values
  variable layers
  variable shape_count
  variable any_reach
  array unset rule_shape
  array unset rule_bins
  array unset any_bins
  array unset rule_spacing
  array unset own_spacing
  array unset layer_width
  array unset max_spacing
  array unset rule_values

  set micron   [$block getDbUnitsPerMicron]
  set bin_size $micron
  set tech     [[$block getDataBase] getTech]

  set layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      lappend layers [$layer getName]
      set own_spacing([$layer getName]) [$layer getSpacing]
      set layer_width([$layer getName]) [$layer getWidth]
      set max_spacing([$layer getName]) [$layer getSpacing]
    }
  }

  set rules [dict create]
  set rule_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      lappend rule_nets $net
      dict set rules [$rule getName] $rule
    }
  }
  set rule_count [dict size $rules]
  if { [llength $rule_nets] == 0 } {
    error "no net of the block has a non-default rule"
  }

  dict for {rule_name rule} $rules {
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule == "NULL" } {
        continue
      }
      set spacing [$layer_rule getSpacing]
      set rule_spacing($rule_name,$layer_name) $spacing
      lappend rule_values($layer_name) [list [$layer_rule getWidth] $spacing]
      if { $spacing > $max_spacing($layer_name) } {
        set max_spacing($layer_name) $spacing
      }
    }
  }

  set any_reach 0
  foreach layer $layers {
    set any_reach [expr {max($any_reach, $max_spacing($layer))}]
  }

  set shape_count 0
  foreach net $rule_nets {
    set rule_name [[$net getNonDefaultRule] getName]
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if { [info exists rule_spacing($rule_name,$layer)] } {
        set spacing $rule_spacing($rule_name,$layer)
      } else {
        set spacing $own_spacing($layer)
      }
      set index $shape_count
      incr shape_count
      set rule_shape($index) [list {*}$shape $spacing]
      for { set i [expr {$x0 / $bin_size}] } { $i <= $x1 / $bin_size } { incr i } {
        for { set j [expr {$y0 / $bin_size}] } { $j <= $y1 / $bin_size } { incr j } {
          lappend rule_bins($layer,$i,$j) $index
          set any_bins($i,$j) 1
        }
      }
    }
  }
  if { $shape_count == 0 } {
    error "the [llength $rule_nets] nets with a non-default rule have no routed wire"
  }
  return [llength $rule_nets]
}

# Rule values by layer, as read from the database
proc clock_spacing::report_rules { channel } {
  variable rule_count
  variable rule_nets
  variable rule_values
  variable own_spacing
  variable layer_width
  variable layers
  variable micron
  puts $channel "Nets with a non-default rule: [llength $rule_nets], rules: $rule_count"
  puts $channel ""
  puts $channel [format "%-6s %-11s %-11s %-12s %-12s %s" Layer "Own width" "Rule width" "Own spacing" "Rule spacing" Rules]
  foreach layer $layers {
    if { ![info exists rule_values($layer)] } {
      puts $channel [format "%-6s %-11.3f %-11s %-12.3f %-12s %d" $layer \
        [expr {double($layer_width($layer)) / $micron}] - \
        [expr {double($own_spacing($layer)) / $micron}] - 0]
      continue
    }
    set widths   [lsort -integer -unique [lmap value $rule_values($layer) { lindex $value 0 }]]
    set spacings [lsort -integer -unique [lmap value $rule_values($layer) { lindex $value 1 }]]
    puts $channel [format "%-6s %-11.3f %-11s %-12.3f %-12s %d" $layer \
      [expr {double($layer_width($layer)) / $micron}] [microns $widths] \
      [expr {double($own_spacing($layer)) / $micron}] [microns $spacings] \
      [llength $rule_values($layer)]]
  }
  puts $channel ""
}

proc clock_spacing::microns { values } {
  variable micron
  return [join [lmap value $values { format %.3f [expr {double($value) / $micron}] }] /]
}

# A box that reaches within the largest spacing of its layer of any bin that
# holds a rule wire, on any layer when layer is empty
proc clock_spacing::near_rule_wire { layer x0 y0 x1 y1 } {
  variable rule_bins
  variable any_bins
  variable max_spacing
  variable bin_size
  variable any_reach
  if { $layer eq "" } {
    set reach $any_reach
  } else {
    set reach $max_spacing($layer)
  }
  for { set i [expr {($x0 - $reach) / $bin_size}] } { $i <= ($x1 + $reach) / $bin_size } { incr i } {
    for { set j [expr {($y0 - $reach) / $bin_size}] } { $j <= ($y1 + $reach) / $bin_size } { incr j } {
      if { $layer eq "" ? [info exists any_bins($i,$j)] : [info exists rule_bins($layer,$i,$j)] } {
        return 1
      }
    }
  }
  return 0
}

# Rule wire shapes nearer to a shape than their rule's spacing plus the
# margin, as a list of {index distance x y}, where x and y are the middle of
# the gap. Shapes of the same net are skipped.
proc clock_spacing::approaches { shape { margin 0 } } {
  variable rule_bins
  variable rule_shape
  variable max_spacing
  variable bin_size
  lassign $shape layer ax0 ay0 ax1 ay1 kind owner
  set found {}
  if { ![info exists max_spacing($layer)] } {
    return $found
  }
  set reach [expr {$max_spacing($layer) + $margin}]
  set seen [dict create]
  for { set i [expr {($ax0 - $reach) / $bin_size}] } { $i <= ($ax1 + $reach) / $bin_size } { incr i } {
    for { set j [expr {($ay0 - $reach) / $bin_size}] } { $j <= ($ay1 + $reach) / $bin_size } { incr j } {
      if { ![info exists rule_bins($layer,$i,$j)] } {
        continue
      }
      foreach index $rule_bins($layer,$i,$j) {
        if { [dict exists $seen $index] } {
          continue
        }
        dict set seen $index 1
        lassign $rule_shape($index) - bx0 by0 bx1 by1 - rule_owner spacing
        if { $rule_owner eq $owner } {
          continue
        }
        set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
        set limit [expr {$spacing + $margin}]
        if { $dx * $dx + $dy * $dy >= $limit * $limit } {
          continue
        }
        lappend found [list $index [expr {hypot($dx, $dy)}] \
          [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}] \
          [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
      }
    }
  }
  return $found
}

# ============================================================================
# Check of listed nets
# ============================================================================

# Measures the wires of the given nets against every wire of a net with a
# non-default rule, layer by layer, prints a report to the channel, and
# returns the number of approaches nearer than the rule on the judged
# layers, every layer when none is given. An approach is one pair of shapes,
# a segment or the metal of a via on each side. It raises an error if the
# block has no rule wire or a given net has no wire.
proc measure_clock_spacing { nets { channel stdout } { judged {} } } {
  set block [ord::get_db_block]
  clock_spacing::load_rules $block
  upvar #0 clock_spacing::micron micron
  upvar #0 clock_spacing::layers layers
  upvar #0 clock_spacing::rule_shape rule_shape
  upvar #0 clock_spacing::own_spacing own_spacing

  set unique [dict create]
  foreach net $nets {
    dict set unique [$net getName] $net
  }
  set nets [dict values $unique]
  set unrouted {}
  foreach net $nets {
    if { [$net getWire] == "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] > 0 } {
    error "[llength $unrouted] of the nets to check have no wire: [lrange $unrouted 0 9]"
  }

  if { [llength $judged] == 0 } {
    set judged $layers
  }
  foreach layer $judged {
    if { $layer ni $layers } {
      error "$layer is not a routing layer"
    }
  }

  clock_spacing::report_rules $channel
  puts $channel "Nets checked: [llength $nets], rule wire shapes: $clock_spacing::shape_count"
  puts $channel "Layers judged: $judged"
  puts $channel ""

  foreach layer $layers {
    set shapes($layer)    0
    set count($layer)     0
    set concerned($layer) [dict create]
  }
  set worst_by_net [dict create]
  foreach net $nets {
    set name [$net getName]
    foreach shape [clock_spacing::wire_shapes $net] {
      set layer [lindex $shape 0]
      incr shapes($layer)
      foreach approach [clock_spacing::approaches $shape $clock_spacing::max_spacing($layer)] {
        lassign $approach index distance x y
        lassign $rule_shape($index) - - - - - - rule_net spacing
        set entry [list $distance $name $rule_net $x $y $spacing]
        if { ![info exists nearest($layer)] || $distance < [lindex $nearest($layer) 0] } {
          set nearest($layer) $entry
        }
        if { $distance >= $spacing } {
          continue
        }
        incr count($layer)
        dict set concerned($layer) $name 1
        set key [list $name $layer]
        if { ![dict exists $worst_by_net $key] || $distance < [lindex [dict get $worst_by_net $key] 0] } {
          dict set worst_by_net $key $entry
        }
      }
    }
  }

  puts $channel "Approaches nearer than the rule, and the nearest approach within twice the rule:"
  puts $channel ""
  puts $channel [format "%-6s %-7s %-11s %-5s %-8s %-8s %-16s %s" \
    Layer Shapes "Below rule" Nets Nearest Rule Location "Net and rule net"]
  set total 0
  set net_total [dict create]
  foreach layer $layers {
    if { $shapes($layer) == 0 } {
      continue
    }
    if { $layer in $judged } {
      incr total $count($layer)
      foreach name [dict keys $concerned($layer)] {
        dict set net_total $name 1
      }
    }
    if { [info exists nearest($layer)] } {
      lassign $nearest($layer) distance name rule_net x y spacing
      puts $channel [format "%-6s %-7d %-11d %-5d %-8.3f %-8.3f %-16s %s" $layer $shapes($layer) \
        $count($layer) [dict size $concerned($layer)] [expr {$distance / $micron}] \
        [expr {double($spacing) / $micron}] \
        [format "%.3f %.3f" [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        "$name beside $rule_net"]
    } else {
      puts $channel [format "%-6s %-7d %-11d %-5d %-8s %-8s %-16s %s" $layer $shapes($layer) 0 0 - - - -]
    }
  }
  puts $channel ""
  dict for {key entry} $worst_by_net {
    lassign $key name layer
    lassign $entry distance - rule_net x y spacing
    puts $channel [format "below %s %s %.3f um, rule %.3f um, own %.3f um, beside %s at %.3f %.3f%s" \
      $name $layer [expr {$distance / $micron}] [expr {double($spacing) / $micron}] \
      [expr {double($own_spacing($layer)) / $micron}] $rule_net \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
      [expr {$layer in $judged ? "" : ", not judged"}]]
  }
  puts $channel "Approaches below the rule on the judged layers: $total, nets: [dict size $net_total]"
  return $total
}

# ============================================================================
# Trace of the rule wires
# ============================================================================

# One neighbour of the rule wires: each rule shape nearer to it than the
# rule is recorded by the neighbour's kind, with the closest neighbour and
# the examples of each layer and kind
proc clock_spacing::trace_shape { shape description { cell "" } } {
  variable rule_shape
  variable rule_cells
  variable trace_own_cell
  variable trace_near
  variable trace_closest
  variable trace_found
  variable trace_tested
  incr trace_tested
  set layer [lindex $shape 0]
  set kind  [lindex $shape 5]
  foreach approach [approaches $shape] {
    lassign $approach index distance x y
    if { ![info exists trace_near($index,$kind)] || $distance < $trace_near($index,$kind) } {
      set trace_near($index,$kind) $distance
    }
    if { ![info exists trace_closest($index)] || $distance < [lindex $trace_closest($index) 0] } {
      set trace_closest($index) [list $distance $kind $x $y $description]
    }
    lappend trace_found($layer,$kind) [list $distance $index $x $y $description]
    if { $cell ne "" && [info exists rule_cells([lindex $rule_shape($index) 6],$cell)] } {
      set trace_own_cell($index) 1
    }
  }
}

# Every shape of every net with a rule against all that the router sees on
# the same layer: wires and vias of other nets, pins of cells and ports,
# rails, straps and their vias, obstructions of cells and of the block. A
# rule shape counts once for each kind of neighbour nearer than its rule.
proc trace_clock_spacing { { channel stdout } { examples 5 } } {
  set block [ord::get_db_block]
  clock_spacing::load_rules $block
  upvar #0 clock_spacing::micron micron
  upvar #0 clock_spacing::layers layers
  upvar #0 clock_spacing::rule_shape rule_shape
  upvar #0 clock_spacing::own_spacing own_spacing
  upvar #0 clock_spacing::trace_near trace_near
  upvar #0 clock_spacing::trace_closest trace_closest
  upvar #0 clock_spacing::trace_found trace_found
  upvar #0 clock_spacing::trace_tested trace_tested
  upvar #0 clock_spacing::trace_own_cell trace_own_cell
  upvar #0 clock_spacing::rule_cells rule_cells
  array unset trace_own_cell
  array unset rule_cells
  array unset trace_near
  array unset trace_closest
  array unset trace_found
  set trace_tested 0
  clock_spacing::report_rules $channel

  # Pins and driver of each rule net, to tell pin access apart and to
  # group the rule nets by what drives them
  set rule_pins [dict create]
  set driver    [dict create]
  foreach net $clock_spacing::rule_nets {
    set name [$net getName]
    dict set driver $name port
    foreach iterm [$net getITerms] {
      set rule_cells($name,[[$iterm getInst] getName]) 1
      set term [[$iterm getMTerm] getName]
      foreach shape [clock_spacing::instance_shapes [$iterm getInst]] {
        if { [lindex $shape 5] eq "pin" && [lindex $shape 7] eq $term } {
          dict lappend rule_pins $name $shape
        }
      }
      if { [$iterm isOutputSignal] } {
        dict set driver $name [[[$iterm getInst] getMaster] getName]
      }
    }
  }

  # Nets
  foreach net [$block getNets] {
    set name [$net getName]
    set type [string tolower [$net getSigType]]
    foreach shape [clock_spacing::wire_shapes $net] {
      clock_spacing::trace_shape $shape "[lindex $shape 5] of $type net $name"
    }
    foreach shape [clock_spacing::special_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if { [info exists clock_spacing::max_spacing($layer)] \
             && [clock_spacing::near_rule_wire $layer $x0 $y0 $x1 $y1] } {
        if { [lindex $shape 5] eq "via" } {
          lset shape 5 special
          clock_spacing::trace_shape $shape "via of special net $name"
        } else {
          clock_spacing::trace_shape $shape "special wire of net $name"
        }
      }
    }
  }

  # Cells and macros near a rule wire
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { ![clock_spacing::near_rule_wire "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      continue
    }
    set label "[$inst getName] ([[$inst getMaster] getName])"
    foreach shape [clock_spacing::instance_shapes $inst] {
      lassign $shape layer x0 y0 x1 y1 kind owner term
      if { ![info exists clock_spacing::max_spacing($layer)] \
             || ![clock_spacing::near_rule_wire $layer $x0 $y0 $x1 $y1] } {
        continue
      }
      if { $kind eq "pin" } {
        set description "pin [$inst getName]/$term ([[$inst getMaster] getName])"
        if { $owner ne "" } {
          append description " of net $owner"
        }
      } else {
        set description "obstruction of $label"
      }
      clock_spacing::trace_shape [lrange $shape 0 6] $description [$inst getName]
    }
  }

  foreach bterm [$block getBTerms] {
    foreach shape [clock_spacing::bterm_shapes $bterm] {
      clock_spacing::trace_shape $shape "port [$bterm getName]"
    }
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { $layer == "NULL" || [$layer getType] ne "ROUTING" } {
      continue
    }
    clock_spacing::trace_shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      obstruction ""] "block obstruction"
  }
  puts $channel "Neighbour shapes tested: $trace_tested, rule wire shapes: $clock_spacing::shape_count"
  puts $channel ""

  # Counts by layer
  set kinds {wire via pin special obstruction}
  foreach layer $layers {
    set total($layer) 0
    foreach what {rule own} {
      set shapes($what,$layer) 0
      set nets($what,$layer)   [dict create]
      set access($what,$layer) 0
      set own_cell($what,$layer) 0
      foreach kind $kinds {
        set by_kind($what,$layer,$kind) 0
      }
    }
  }
  set by_driver [dict create]
  for { set index 0 } { $index < $clock_spacing::shape_count } { incr index } {
    lassign $rule_shape($index) layer x0 y0 x1 y1 shape_kind name spacing
    incr total($layer)
    if { ![info exists trace_closest($index)] } {
      continue
    }
    set distance [lindex $trace_closest($index) 0]
    set on_pin 0
    foreach pin [expr {[dict exists $rule_pins $name] ? [dict get $rule_pins $name] : {}}] {
      lassign $pin pin_layer px0 py0 px1 py1
      if { $pin_layer eq $layer && $px0 <= $x1 && $x0 <= $px1 && $py0 <= $y1 && $y0 <= $py1 } {
        set on_pin 1
        break
      }
    }
    foreach what {rule own} {
      if { $what eq "own" && $distance >= $own_spacing($layer) } {
        continue
      }
      incr shapes($what,$layer)
      dict set nets($what,$layer) $name 1
      incr access($what,$layer) $on_pin
      incr own_cell($what,$layer) [info exists trace_own_cell($index)]
      foreach kind $kinds {
        if { [info exists trace_near($index,$kind)] \
               && ($what eq "rule" || $trace_near($index,$kind) < $own_spacing($layer)) } {
          incr by_kind($what,$layer,$kind)
        }
      }
    }
    dict incr by_driver "$layer [dict get $driver $name]"
  }

  puts $channel "Rule wire shapes nearer than their rule (and nearer than the layer's own"
  puts $channel "spacing), by layer and by kind of neighbour. A shape counts once in each"
  puts $channel "kind that comes near it. At pin counts the shapes that touch a pin of their"
  puts $channel "own net, own cell those with a pin or obstruction of a cell on their net"
  puts $channel "among the neighbours nearer than the rule."
  puts $channel ""
  puts $channel [format "%-6s %-7s %-13s %-11s %-11s %-11s %-11s %-11s %-11s %-11s %-11s" \
    Layer Shapes "Below rule" Nets "At pin" "Own cell" Wire Via Pin Special Obstruction]
  foreach layer $layers {
    if { $total($layer) == 0 } {
      continue
    }
    set columns [list $layer $total($layer)]
    lappend columns "$shapes(rule,$layer) ($shapes(own,$layer))"
    lappend columns "[dict size $nets(rule,$layer)] ([dict size $nets(own,$layer)])"
    lappend columns "$access(rule,$layer) ($access(own,$layer))"
    lappend columns "$own_cell(rule,$layer) ($own_cell(own,$layer))"
    foreach kind $kinds {
      lappend columns "$by_kind(rule,$layer,$kind) ($by_kind(own,$layer,$kind))"
    }
    puts $channel [format "%-6s %-7s %-13s %-11s %-11s %-11s %-11s %-11s %-11s %-11s %-11s" {*}$columns]
  }
  puts $channel ""

  puts $channel "Rule wire shapes nearer than their rule, by layer and driver of the net:"
  puts $channel ""
  foreach key [lsort [dict keys $by_driver]] {
    puts $channel [format "  %-40s %d" $key [dict get $by_driver $key]]
  }
  puts $channel ""

  # Worst examples of each layer and kind
  puts $channel "Closest neighbours, by layer and kind (distance, location, rule net and its shape, neighbour):"
  puts $channel ""
  foreach layer $layers {
    foreach kind $kinds {
      if { ![info exists trace_found($layer,$kind)] } {
        continue
      }
      set listed [dict create]
      foreach entry [lsort -real -index 0 $trace_found($layer,$kind)] {
        lassign $entry distance index x y description
        lassign $rule_shape($index) - - - - - shape_kind name spacing
        if { [dict exists $listed $name] } {
          continue
        }
        dict set listed $name 1
        puts $channel [format "  %-3s %-11s %.3f um (rule %.3f, own %.3f) at %.3f %.3f: %s %s beside %s" \
          $layer $kind [expr {$distance / $micron}] [expr {double($spacing) / $micron}] \
          [expr {double($own_spacing($layer)) / $micron}] \
          [expr {double($x) / $micron}] [expr {double($y) / $micron}] $name $shape_kind $description]
        if { [dict size $listed] >= $examples } {
          break
        }
      }
    }
  }
  puts $channel ""

  set below 0
  set below_own 0
  set nets_below [dict create]
  foreach layer $layers {
    incr below $shapes(rule,$layer)
    incr below_own $shapes(own,$layer)
    set nets_below [dict merge $nets_below $nets(rule,$layer)]
  }
  puts $channel "Rule wire shapes below the rule: $below, below the layer's own spacing: $below_own"
  puts $channel "Rule nets with a shape below the rule: [dict size $nets_below] of [llength $clock_spacing::rule_nets]"
  return [list $below $below_own]
}

# ============================================================================
# Deliberate fault
# ============================================================================

# Picks signal nets whose wires keep every rule, writes their names to the
# list file with the first of them on the first line, and gives that net
# one more segment beside the longest rule wire, parallel to it at the
# layer's own spacing. The segment joins nothing, which the check does not
# look at. Returns the name of that net.
proc place_spacing_fault { list_file { judged {} } { count 40 } } {
  set block [ord::get_db_block]
  clock_spacing::load_rules $block
  upvar #0 clock_spacing::rule_shape rule_shape
  upvar #0 clock_spacing::own_spacing own_spacing
  upvar #0 clock_spacing::layer_width layer_width
  upvar #0 clock_spacing::micron micron

  # Longest rule wire segment on a layer where the rule is wider than the
  # layer's own spacing
  set best ""
  set best_length 0
  for { set index 0 } { $index < $clock_spacing::shape_count } { incr index } {
    lassign $rule_shape($index) layer x0 y0 x1 y1 kind name spacing
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if { $kind eq "wire" && $spacing > $own_spacing($layer) && $length > $best_length
         && ([llength $judged] == 0 || $layer in $judged) } {
      set best $index
      set best_length $length
    }
  }
  if { $best eq "" || $best_length < 2 * $micron } {
    error "no rule wire segment of 2 um or more on a judged layer whose rule exceeds its own spacing"
  }
  lassign $rule_shape($best) layer x0 y0 x1 y1 kind rule_net spacing

  set clean {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] != "NULL" \
           || [$net getWire] == "NULL" || [llength [$net getITerms]] < 2 } {
      continue
    }
    set near 0
    foreach shape [clock_spacing::wire_shapes $net] {
      if { [llength [clock_spacing::approaches $shape]] > 0 } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend clean $net
    }
    if { [llength $clean] >= $count } {
      break
    }
  }
  if { [llength $clean] == 0 } {
    error "no signal net keeps the rule"
  }
  set victim [lindex $clean 0]

  # The new segment runs 1 um along the middle of the rule wire, on its
  # upper or right side, with a gap of the layer's own spacing
  set width $layer_width($layer)
  set gap   $own_spacing($layer)
  set tech_layer [[[$block getDataBase] getTech] findLayer $layer]
  set encoder [odb::dbWireEncoder]
  $encoder append [$victim getWire]
  $encoder newPath $tech_layer ROUTED
  if { $x1 - $x0 >= $y1 - $y0 } {
    set middle [expr {($x0 + $x1) / 2}]
    set y [expr {$y1 + $gap + $width / 2}]
    $encoder addPoint [expr {$middle - $micron / 2}] $y
    $encoder addPoint [expr {$middle + $micron / 2}] $y
    set where [list $middle $y]
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set x [expr {$x1 + $gap + $width / 2}]
    $encoder addPoint $x [expr {$middle - $micron / 2}]
    $encoder addPoint $x [expr {$middle + $micron / 2}]
    set where [list $x $middle]
  }
  $encoder end

  set file [open $list_file w]
  foreach net $clean {
    puts $file [$net getName]
  }
  close $file
  puts [format "Deliberate fault: a %.3f um wide segment of %s on %s at %.3f %.3f, %.3f um from %s (rule %.3f um)" \
    [expr {double($width) / $micron}] [$victim getName] $layer \
    [expr {double([lindex $where 0]) / $micron}] [expr {double([lindex $where 1]) / $micron}] \
    [expr {double($gap) / $micron}] $rule_net [expr {double($spacing) / $micron}]]
  puts "Deliberate fault net [$victim getName]"
  puts "Nets listed: [llength $clean]"
  return [$victim getName]
}

# ============================================================================
# Script
# ============================================================================

# A net named in a list file, with or without the escapes of its brackets
proc clock_spacing::find_net { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

proc clock_spacing::read_net_list { block file_name } {
  set file [open $file_name]
  set nets {}
  set missing {}
  set names [dict create]
  while { [gets $file line] >= 0 } {
    set name [string trim $line]
    if { $name eq "" || [dict exists $names $name] } {
      continue
    }
    dict set names $name 1
    set net [find_net $block $name]
    if { $net == "NULL" } {
      lappend missing $name
    } else {
      lappend nets $net
    }
  }
  close $file
  if { [llength $missing] > 0 } {
    error "[llength $missing] listed nets are not in the block: [lrange $missing 0 9]"
  }
  if { [llength $nets] == 0 } {
    error "$file_name lists no net"
  }
  return $nets
}

proc clock_spacing::required { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "$variable is not set"
  }
  return $::env($variable)
}

proc clock_spacing::run_script { } {
  set trace [expr {[info exists ::env(SPACING_TRACE)] && $::env(SPACING_TRACE) eq "1"}]
  set fault [expr {[info exists ::env(SPACING_FAULT_ODB)] && $::env(SPACING_FAULT_ODB) ne ""}]
  set odb   [required SPACING_ODB]
  if { ![file readable $odb] } {
    error "cannot read $odb"
  }
  set report_file [required SPACING_REPORT]
  if { !$trace } {
    set list_file [required SPACING_NETS]
  }
  set judged [expr {[info exists ::env(SPACING_LAYERS)] ? $::env(SPACING_LAYERS) : {}}]
  read_db $odb
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "$odb holds no block"
  }

  if { $fault } {
    if { [file normalize $::env(SPACING_FAULT_ODB)] eq [file normalize $odb] } {
      error "the fault would overwrite its input $odb"
    }
    set victim [place_spacing_fault $list_file $judged]
    write_db $::env(SPACING_FAULT_ODB)
    set verdict "CLOCK SPACING FAULT WRITTEN: $victim"
    puts $verdict
    return $verdict
  }

  set report [open $report_file w]
  puts $report "Database $odb"
  if { $trace } {
    lassign [trace_clock_spacing $report] below below_own
    set verdict "CLOCK SPACING TRACE: $below rule wire shapes nearer than their rule, $below_own nearer than the layer's own spacing"
  } else {
    set nets [read_net_list $block $list_file]
    puts $report "Net list $list_file"
    set below [measure_clock_spacing $nets $report $judged]
    set where [expr {$judged eq "" ? "" : " on $judged"}]
    if { $below > 0 } {
      set verdict "CLOCK SPACING FAIL: $below [expr {$below == 1 ? {approach} : {approaches}}] nearer than the rule$where"
    } else {
      set verdict "CLOCK SPACING PASS: [llength $nets] nets, no wire nearer than the rule$where"
    }
  }
  puts $report $verdict
  close $report

  # Line by line, since one long write to the session's output can come
  # out garbled
  set report [open $report_file]
  while { [gets $report line] >= 0 } {
    puts $line
  }
  close $report
  return $verdict
}

# Run as a script only when the file is not sourced and no database is
# loaded. A sourced file shows in the frames of its own source command,
# and the main script of an openroad session does not.
set clock_spacing::sourced 0
for { set level 1 } { $level <= [info frame] } { incr level } {
  set clock_spacing::frame [info frame $level]
  if { [dict get $clock_spacing::frame type] eq "source" && [dict exists $clock_spacing::frame file]
       && [file normalize [dict get $clock_spacing::frame file]] eq [file normalize [info script]] } {
    set clock_spacing::sourced 1
  }
}
if { !$clock_spacing::sourced && [[ord::get_db] getChip] == "NULL" } {
  if { [catch { clock_spacing::run_script } verdict] } {
    puts "Error: $verdict"
    if { [info exists ::env(SPACING_TRACE)] && $::env(SPACING_TRACE) eq "1" } {
      puts "CLOCK SPACING TRACE FAIL: $verdict"
    } else {
      puts "CLOCK SPACING FAIL: $verdict"
    }
    exit 1
  }
  exit [expr {[string match "CLOCK SPACING FAIL*" $verdict] ? 1 : 0}]
}
