# ----------------------------------------------------------------------------
# macros.tcl
# SRAM placement and pin-edge channels
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the procedures below take
# what they need as arguments or from the database.
proc micron {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one SRAM, ordered by the bank or way index in their path
proc sram_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set index 0
    regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Places an SRAM and keeps global placement out of the channel in front of
# its pins, which are all on its west edge in R0 and on its east edge in MY.
# Returns the x of its east side.
#
# The pins are 24 nm squares on M4, every one a whole number of M4 pitches
# from the first. Where an M5 track crosses them, the router reaches each pin
# by a via onto that one track, which at the register file's 0.144 um pitch
# left some pins with no path (DRT-0255). Where no M4 track runs through
# their centres, each wire enters its pin off its track, against the macro's
# obstruction: after six routing iterations run 5 still had 2,883
# violations, every one within 2 um of an SRAM pin edge, and none at bank 2's
# payload SRAM, the only one whose pins lay on M4 tracks. The SRAM is moved
# by less than one pitch each way: east until its pins lie midway between
# two M5 tracks, and south until an M4 track runs through every pin.
proc place_sram {inst x y orientation channel} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set dbu    [$block getDbUnitsPerMicron]
  set tech   [ord::get_db_tech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] column_origin - column_step
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] row_origin - row_step

  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getBBox]
      break
    }
  }
  set pin_width  [$pin dx]
  set pin_centre [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set x_dbu [expr {round($x * $dbu)}]
  if {$orientation eq "R0"} {
    set pin_left $x_dbu
  } else {
    set pin_left [expr {$x_dbu + [$master getWidth] - $pin_width}]
  }
  set wanted [expr {($column_step - $pin_width) / 2}]
  set x_dbu  [expr {$x_dbu + ($wanted - ($pin_left - $column_origin)) % $column_step}]
  set x      [expr {$x_dbu / double($dbu)}]

  # Mirroring about the y axis keeps the pins' heights
  set y_dbu [expr {round($y * $dbu)}]
  set y_dbu [expr {$y_dbu - ($y_dbu + $pin_centre - $row_origin) % $row_step}]
  set y     [expr {$y_dbu / double($dbu)}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set width  [micron [[$inst getMaster] getWidth]]
  set height [micron [[$inst getMaster] getHeight]]
  if {$orientation eq "R0"} {
    set edge [expr {$x - $channel}]
  } else {
    set edge [expr {$x + $width}]
  }
  create_blockage -region [list $edge $y [expr {$edge + $channel}] [expr {$y + $height}]] -soft

  # No cell stands in the first micrometre in front of the pins, so that
  # each pin's M4 track is clear where it leaves the edge. On its own this
  # did not cure DRT-0255 at the register file, which the shift above did.
  if {$orientation eq "R0"} {
    set clear_edge [expr {$x - $::pin_clearance}]
  } else {
    set clear_edge [expr {$x + $width}]
  }
  create_blockage -region [list $clear_edge $y [expr {$clear_edge + $::pin_clearance}] [expr {$y + $height}]]
  return [expr {$x + $width}]
}

# Standard-cell area of the instances whose path matches
proc cell_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp $pattern [$inst getName]]} {
      set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
  }
  return $area
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

set core_left   [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right  [micron [$core xMax]]
set core_top    [micron [$core yMax]]
set site_width  [micron [$site getWidth]]
set row_height  [micron [$site getHeight]]

# Room in front of each pin edge for the hold buffers of the SRAM inputs,
# the first part of it kept free for pin access
set channel           6.0
set ::pin_clearance   1.0

# ============================================================================
# North band: walk cache and pending buffer
# ============================================================================

# Each way's data and tag SRAMs face each other across a shared channel,
# where the way's write drivers and tag compare sit. The pending buffer faces
# east, towards the walkers in the north-east corner. All stand flush with
# the north edge, from the west edge towards the centre.
set data_srams [sram_instances fakeram_256x64]
set tag_srams  [sram_instances fakeram7_256x32]
set pending    [lindex [sram_instances fakeregfile_128x64] 0]

set x $core_left
foreach data $data_srams tag $tag_srams {
  set y [expr {$core_top - [micron [[$data getMaster] getHeight]]}]
  set x [place_sram $data $x $y MY $channel]
  set x [expr {$x + 2 * $channel}]
  set x [place_sram $tag $x $y R0 $channel]
}
set y [expr {$core_top - [micron [[$pending getMaster] getHeight]]}]
set x [place_sram $pending $x $y MY $channel]

# The band is as tall as the walk-cache SRAMs and a channel below them, or
# taller where the miss path's cells need more room at the placement density
set density     $::env(PLACE_DENSITY)
set sram_height [micron [[[lindex $data_srams 0] getMaster] getHeight]]
set sram_span   [expr {$x + $channel - $core_left}]
set miss_area   [cell_area {^u_miss/}]
set north_band  [expr {max($sram_height + $channel,
                           ($miss_area / $density + $sram_span * $sram_height) / ($core_right - $core_left))}]
set north_band  [expr {ceil($north_band / $row_height) * $row_height}]

# ============================================================================
# Bank strips: payload column
# ============================================================================

# Four strips of equal height below the north band, bank 0 to the south.
# Each payload SRAM sits at the east end of its strip with its pins facing
# west, towards the bank's match logic.
set strip_height [expr {($core_top - $core_bottom - $north_band) / 4.0}]

# The response datapath east of the column gets the width that its cells
# need at the placement density, over the height of the strips.
set response_area  [cell_area {^u_lookup/u_(resolve|queue)/}]
set response_width [expr {$response_area / $density / (4 * $strip_height)}]

set payload_srams [sram_instances fakeram_32x46]
set payload_width [micron [[[lindex $payload_srams 0] getMaster] getWidth]]
set x [expr {$core_right - $response_width - $payload_width}]
set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]

foreach sram $payload_srams bank {0 1 2 3} {
  set height [micron [[$sram getMaster] getHeight]]
  set y [expr {$core_bottom + $bank * $strip_height + ($strip_height - $height) / 2.0}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  place_sram $sram $x $y R0 $channel
}

utl::report [format "North band %.2f um for %.0f um2 of miss path, bank strips %.2f um, response datapath %.2f um wide" \
               $north_band $miss_area $strip_height $response_width]
