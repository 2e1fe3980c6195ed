# ----------------------------------------------------------------------------
# floorplan.tcl
# Core outline from the synthesized area
# ----------------------------------------------------------------------------

# The flow times one mode. Scan enable is left free in it, so that hold
# repair also sees the shift paths, which sign-off times in its own mode.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Flops are swapped for scan flops of the same drive after this step, so
# each one is counted at its scan twin's size.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_twin [$db findMaster [regsub {^DFFHQNx} [$master getName] SDFHx]]
  if {$scan_twin ne "NULL" && $scan_twin ne $master} {
    set area [expr {[$scan_twin getWidth] * [$scan_twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ============================================================================
# Outline
# ============================================================================

set utilization 0.50
set aspect      1.5
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# The die is the 3:2 rectangle that the top level sees, four rows wider than
# the core on every side. Its height is a whole number of rows, so the rows
# fill the core exactly.
set margin      [expr {4 * $row_height}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {round($die_height * $aspect / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Cells %.0f um2 counted as scan, macros %.0f um2" $cell_area $macro_area]
utl::report [format "Core %.3f x %.3f um for %.0f%% utilization, die %.3f x %.3f um" \
               $core_width $core_height [expr {100 * $utilization}] $die_width $die_height]
