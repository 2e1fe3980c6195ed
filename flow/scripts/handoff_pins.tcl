# ----------------------------------------------------------------------------
# handoff_pins.tcl
# Pin-order table of the final block
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Pins by edge
# ============================================================================

# Supply pins are the M8 and M9 straps over the whole block, so they stand on
# no edge and are left out. Every signal pin must touch exactly one edge.
set edge_order {north 0 east 1 south 2 west 3}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]

  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    error "pins: $name has [llength $shapes] shapes, one expected"
  }
  set box [lindex $shapes 0]

  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[llength $edges] != 1} {
    error "pins: $name touches [llength $edges] edges of the die, one expected"
  }
  set edge [lindex $edges 0]

  # The centre along the edge, from the south-west corner of the die, kept
  # in half database units so that it stays an integer
  if {$edge in {north south}} {
    set position [expr {[$box xMin] + [$box xMax] - 2 * [$die xMin]}]
  } else {
    set position [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}]
  }

  lappend rows [list $name [string tolower [$bterm getIoType]] $edge \
                  [dict get $edge_order $edge] $position \
                  [[$box getTechLayer] getName]]
}

# ============================================================================
# Table
# ============================================================================

set rows [lsort -dictionary -index 0 $rows]
set rows [lsort -integer -index 4 $rows]
set rows [lsort -integer -index 3 $rows]

set table [open $::env(HANDOFF_DIR)/kyneton_rtw_pins.csv w]
puts $table "pin,direction,edge,position_um,layer"
foreach row $rows {
  lassign $row name direction edge rank position layer
  puts $table [format "%s,%s,%s,%.3f,%s" $name $direction $edge [expr {$position / 2.0 / $dbu}] $layer]
}
close $table

foreach edge {north east south west} {
  set count [llength [lsearch -all -index 2 $rows $edge]]
  puts "pins: $count on the $edge edge"
}
