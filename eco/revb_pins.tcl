# ----------------------------------------------------------------------------
# revb_pins.tcl
# Revision B table-port pins
# ----------------------------------------------------------------------------

# Setting                Value
set pin_layer            M4
set pin_depth            0.084
set pin_width            0.024

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ============================================================================
# Table-port pins
# ============================================================================

# The base's sequence along the north edge, read from the north-east corner
set table_pins {}
foreach bterm [$block getBTerms] {
  if {![string match tbl_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend table_pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set table_pins [lsort -integer -decreasing -index 1 $table_pins]
if {[llength $table_pins] != 124} {
  error "revb: [llength $table_pins] table-port pins found, 124 expected"
}

# Northern third of the east edge, on M4 tracks, from the core's top row
# down. The third is taken of the die, which is the stricter of the two.
set track_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set lowest  [expr {[$die yMin] + (2 * [$die dy] + 2) / 3 + $track_step}]
set highest [expr {[$core yMax] - $track_step}]
set top_track    [expr {($highest - $track_origin) / $track_step}]
set bottom_track [expr {($lowest - $track_origin + $track_step - 1) / $track_step}]
set pin_spacing  [expr {($top_track - $bottom_track) / ([llength $table_pins] - 1)}]

set track $top_track
foreach entry $table_pins {
  set name [lindex $entry 0]
  set y [expr {$track_origin + $track * $track_step}]
  place_pin -pin_name $name -layer $pin_layer -placed_status -force_to_die_boundary \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size [list $pin_depth $pin_width]
  incr track -$pin_spacing
}
puts [format "revb: %d table-port pins on %s, %.3f to %.3f um, every %d tracks" \
        [llength $table_pins] $pin_layer [expr {($track_origin + ($track + $pin_spacing) * $track_step) / double($dbu)}] \
        [expr {($track_origin + $top_track * $track_step) / double($dbu)}] $pin_spacing]
