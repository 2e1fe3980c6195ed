# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for later metal-only changes
# ----------------------------------------------------------------------------

# The clusters are placed and fixed after the grid and before global
# placement, so that the placer works around them. Their gates keep every
# input on a tie cell and leave the output open. Their flops are scan flops
# on the core clock's root net, so that the tree builder hangs them on
# ungated leaves and the chain stitcher takes them like every other flop.

# The flow sources this file inside a procedure
global segments site_width occupied band_floor column_east

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Cluster contents
# ============================================================================

# Master                 Name      Count
set cluster_cells {
  SDFHx1_ASAP7_75t_L     flop      1
  INVx2_ASAP7_75t_L      inv       2
  NAND2x1_ASAP7_75t_L    nand2     2
  NOR2x1_ASAP7_75t_L     nor2      2
  AND2x2_ASAP7_75t_L     and2      1
  OR2x2_ASAP7_75t_L      or2       1
  AOI21x1_ASAP7_75t_L    aoi21     1
  OAI21x1_ASAP7_75t_L    oai21     1
  AO22x1_ASAP7_75t_L     ao22      1
  XOR2x1_ASAP7_75t_L     xor2      1
  BUFx4_ASAP7_75t_L      buf       1
}
set tie_master   [$db findMaster TIELOx1_ASAP7_75t_L]
set pitch        20.0
set macro_halo   1.0

# ============================================================================
# Keep-outs
# ============================================================================

# Macros with a halo, and every placement blockage, which holds the SRAMs'
# pin channels
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[micron [$box xMin]] - $macro_halo}] [expr {[micron [$box yMin]] - $macro_halo}] \
                          [expr {[micron [$box xMax]] + $macro_halo}] [expr {[micron [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ============================================================================
# Rows and the cells already placed in them
# ============================================================================

# Rows are cut around the macros, so each height can hold several segments
set rows [$block getRows]
set row_height  [[[lindex $rows 0] getSite] getHeight]
set site_width  [[[lindex $rows 0] getSite] getWidth]
set first_row_y [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
array set segments {}
foreach row $rows {
  set index [expr {([lindex [$row getOrigin] 1] - $first_row_y) / $row_height}]
  lappend segments($index) $row
}

# Occupied spans in each row, in database units
array set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set index [expr {([$box yMin] - $first_row_y) / $row_height}]
  lappend occupied($index) [list [$box xMin] [$box xMax]]
}

# Left edge of the first free span of the given width nearest to x, within
# 10 um, and its row segment, or an empty list
proc free_span {index x width} {
  set spans [expr {[info exists ::occupied($index)] ? $::occupied($index) : {}}]
  set reach [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron] / $::site_width}]
  foreach row $::segments($index) {
    set left  [lindex [$row getOrigin] 0]
    set right [expr {$left + [$row getSiteCount] * $::site_width}]
    set x     [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
    for {set step 0} {$step <= $reach} {incr step} {
      foreach start [list [expr {$x + $step * $::site_width}] [expr {$x - $step * $::site_width}]] {
        if {$start < $left || $start + $width > $right} continue
        set clear 1
        foreach span $spans {
          if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $start $row]
        }
      }
    }
  }
  return {}
}

# ============================================================================
# Regions
# ============================================================================

# Clusters are counted by the macros beside them: the band of SRAMs on the
# north edge, and the two sides of the payload SRAM column
set core       [$block getCoreArea]
set core_box   [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
set band_floor [micron [$core yMax]]
set column_east [micron [$core xMin]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < $dbu} {
    set band_floor [expr {min($band_floor, [micron [$box yMin]] - $macro_halo)}]
  }
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    set column_east [expr {max($column_east, [micron [$box xMax]])}]
  }
}

proc region_of {x y} {
  if {$y >= $::band_floor} {
    return "north SRAM band"
  } elseif {$x >= $::column_east} {
    return "east of the payload column"
  }
  return "west of the payload column"
}

# ============================================================================
# Clusters
# ============================================================================

set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

# Two rows of cells, split by width
set masters {}
foreach {name label count} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "no master $name"
  }
  for {set copy 1} {$copy <= $count} {incr copy} {
    lappend masters [list $master $label $copy]
  }
}
lappend masters [list $tie_master tie 1]
set total_width 0
foreach entry $masters {
  incr total_width [[lindex $entry 0] getWidth]
}
set row_cells [list {} {}]
set row_width [list 0 0]
foreach entry $masters {
  set half [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset row_cells $half [concat [lindex $row_cells $half] [list $entry]]
  lset row_width $half [expr {[lindex $row_width $half] + [[lindex $entry 0] getWidth]}]
}
set cluster_box_width [micron [tcl::mathfunc::max {*}$row_width]]

lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(($core_x1 - $core_x0) / $pitch)}]
set lines   [expr {int(($core_y1 - $core_y0) / $pitch)}]
set x_start [expr {$core_x0 + (($core_x1 - $core_x0) - ($columns - 1) * $pitch) / 2}]
set y_start [expr {$core_y0 + (($core_y1 - $core_y0) - ($lines - 1) * $pitch) / 2}]

set cluster     0
set skipped     0
set untouchable {}
set spare_area  0.0
array set by_region {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $line * $pitch}]
    set box [list [expr {$x - $cluster_box_width / 2 - 1}] [expr {$y - 1}] \
                  [expr {$x + $cluster_box_width / 2 + 1}] [expr {$y + 2 * [micron $row_height] + 1}]]
    set blocked 0
    foreach keep_out $keep_outs {
      if {[overlaps $box $keep_out]} {
        set blocked 1
        break
      }
    }
    set index [expr {int((round($y * $dbu) - $first_row_y) / $row_height)}]
    set starts {}
    if {!$blocked} {
      foreach half {0 1} {
        set width [lindex $row_width $half]
        lappend starts [free_span [expr {$index + $half}] [expr {round($x * $dbu) - $width / 2}] $width]
      }
    }
    if {$blocked || {} in $starts} {
      incr skipped
      continue
    }

    set prefix [format "spare_%02d" $cluster]
    set tie_net [odb::dbNet_create $block "${prefix}_tie"]
    foreach half {0 1} {
      lassign [lindex $starts $half] place row
      foreach entry [lindex $row_cells $half] {
        lassign $entry master label copy
        set inst [odb::dbInst_create $block $master "${prefix}_${label}_$copy"]
        $inst setOrient [$row getOrient]
        $inst setLocation $place [lindex [$row getOrigin] 1]
        $inst setPlacementStatus LOCKED
        lappend occupied([expr {$index + $half}]) [list $place [expr {$place + [$master getWidth]}]]
        incr place [$master getWidth]
        set spare_area [expr {$spare_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]

        # Inputs tied, outputs open
        if {$label eq "tie"} {
          [$inst getFirstOutput] connect $tie_net
        } elseif {$label eq "flop"} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $enable_net
          [$inst findITerm D] connect $tie_net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
        if {$label ne "flop"} {
          lappend untouchable $inst
        }
      }
    }
    lappend untouchable $tie_net
    incr by_region([region_of $x $y])
    incr cluster
  }
}

# global_connect passes over cells marked do-not-touch, so the mark follows it
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

# ============================================================================
# Report
# ============================================================================

utl::report [format "Spare clusters: %d on a %.0f um grid (%d grid points in keep-outs or without room)" \
               $cluster $pitch $skipped]
foreach region [lsort [array names by_region]] {
  utl::report [format "  %-28s %3d clusters" $region $by_region($region)]
}
utl::report [format "Spare cells: %d (%d flops, %d tie cells), %.2f um2, %.2f%% of the core" \
               [expr {$cluster * [llength $masters]}] [expr {$cluster * [llength [lsearch -all -index 1 $masters flop]]}] $cluster $spare_area \
               [expr {100.0 * $spare_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
