# ----------------------------------------------------------------------------
# check_slvt.tcl
# Share of SLVT standard cells in a database
# ----------------------------------------------------------------------------

# Usage: SLVT_ODB=file openroad -no_init -exit scripts/check_slvt.tcl

# Target                 Value
set slvt_limit           32.0

proc finish {verdict} {
  puts "SLVT SHARE $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc figure {name value} {
  puts [format "%-22s %s" $name $value]
}

if {![info exists ::env(SLVT_ODB)] || ![file exists $::env(SLVT_ODB)]} {
  puts "no database given in SLVT_ODB"
  finish FAIL
}
read_db $::env(SLVT_ODB)
set block [ord::get_db_block]

# ============================================================================
# Count by threshold voltage
# ============================================================================

# Taps, fillers and decaps are physical only and are counted apart. The kit
# marks the threshold voltage by the last part of the name (_SL, _L, _R).
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0 physical 0 physical_slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set slvt [string match *_SL $name]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    dict incr counts physical_slvt $slvt
  } elseif {$slvt} {
    dict incr counts SLVT
  } elseif {[string match *_L $name]} {
    dict incr counts LVT
  } elseif {[string match *_R $name]} {
    dict incr counts RVT
  } else {
    dict incr counts other
  }
}

set logic [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts other]}]
set all   [expr {$logic + [dict get $counts physical]}]
if {$logic == 0} {
  puts "no standard cell in [file tail $::env(SLVT_ODB)]"
  finish FAIL
}
set share     [expr {100.0 * [dict get $counts SLVT] / $logic}]
set share_all [expr {100.0 * ([dict get $counts SLVT] + [dict get $counts physical_slvt]) / $all}]

# ============================================================================
# Figures
# ============================================================================

figure database             [file tail $::env(SLVT_ODB)]
figure "standard cells"     "$logic, taps, fillers and decaps left out"
foreach vt {SLVT LVT RVT other} {
  figure "  $vt" [format "%d (%.1f%%)" [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $logic}]]
}
figure "physical-only cells" [dict get $counts physical]
figure "SLVT share, all cells" [format "%.1f%% of %d" $share_all $all]
figure "SLVT share"         [format "%.1f%%, limit %.0f%%" $share $slvt_limit]

if {$share <= $slvt_limit} {
  finish PASS
}
finish FAIL
