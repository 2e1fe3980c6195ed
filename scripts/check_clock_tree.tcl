# ----------------------------------------------------------------------------
# check_clock_tree.tcl
# Core clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

# Usage: CLOCK_ODB=file CLOCK_CORNER=slow|fast [CLOCK_SDC=file]
#        openroad -no_init -exit scripts/check_clock_tree.tcl

# The SDC sets globals of its own (core_clock, ring_clock, pin and so on), so
# this script keeps clear of those names.

# Target                 Value
set insertion_limit      350.0
set skew_limit           80.0
set tree_clock           clk

set project [file normalize [file join [file dirname [info script]] ..]]

proc finish {verdict} {
  puts "CLOCK TREE $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc figure {name value} {
  puts [format "%-18s %s" $name $value]
}

foreach name {CLOCK_ODB CLOCK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "no $name given"
    finish FAIL
  }
}
set odb_file $::env(CLOCK_ODB)
set corner   $::env(CLOCK_CORNER)
if {![file exists $odb_file]} {
  puts "no database $odb_file"
  finish FAIL
}

# ============================================================================
# Libraries of the corner
# ============================================================================

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags [dict create slow SS fast FF]
if {![dict exists $corner_tags $corner]} {
  puts "unknown corner $corner"
  finish FAIL
}
set tag [dict get $corner_tags $corner]

# The file dates are those that the flow reads
foreach vt {LVT RVT SLVT} {
  foreach family [list AO_${vt}_${tag}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz \
                       SEQ_${vt}_${tag}_nldm_220123.lib \
                       SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$family
  }
}

# The SRAMs have one typical view, which serves both corners
foreach macro {fakeram_32x46 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

# ============================================================================
# Design, constraints and parasitics
# ============================================================================

read_db $odb_file

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$project/constraints/func.sdc"}]
set_propagated_clock [all_clocks]

set spef_file [file rootname $odb_file].spef
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef_file $::env(CLOCK_SPEF)
}
if {[file exists $spef_file]} {
  read_spef $spef_file
  set parasitics "extracted, [file tail $spef_file]"
} else {
  # The tree is routed on M4 and M5, and the flow builds it with M5's
  # values, which the platform's clock wire model (51 ohm/um) overstates
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires at M5 values"
}

# ============================================================================
# Clock pins on the core tree
# ============================================================================

# Registers and SRAMs alike. all_registers gives one clock pin of the
# register file, which has two, so SRAM pins are added by their own search.
set clock_pins {}
foreach pin [all_registers -clock_pins -clock $tree_clock] {
  dict set clock_pins [get_full_name $pin] $pin
}
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} continue
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $tree_clock} {
        dict set clock_pins [get_full_name $pin] $pin
        lappend sram_pins [get_full_name $pin]
      }
    }
  }
}

set arrivals {}
set sram_arrivals {}
dict for {name pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals [list $arrival $name]
  if {$name in $sram_pins} {
    lappend sram_arrivals $arrival
  }
}

if {![llength $arrivals]} {
  puts "no clock pin is reached by $tree_clock"
  finish FAIL
}

# ============================================================================
# Figures
# ============================================================================

# Late rising-edge arrivals, with the SDC's derates
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0]   earliest earliest_pin
lassign [lindex $arrivals end] latest   latest_pin
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + [lindex $arrival 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

figure database        [file tail $odb_file]
figure corner          "$corner ($tag)"
figure parasitics      $parasitics
figure "clock pins"    "[llength $arrivals] ([expr {[llength $arrivals] - [llength $sram_pins]}] registers, [llength $sram_pins] SRAM pins)"
figure "latency min"   [format "%.1f ps at %s" $earliest $earliest_pin]
figure "latency max"   [format "%.1f ps at %s" $latest $latest_pin]
figure "latency mean"  [format "%.1f ps" $mean]
if {[llength $sram_arrivals]} {
  figure "SRAM latency" [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}
figure "insertion"     [format "%.1f ps, limit %.0f" $latest $insertion_limit]
figure "skew"          [format "%.1f ps, limit %.0f" $skew $skew_limit]

if {$latest <= $insertion_limit && $skew <= $skew_limit} {
  finish PASS
}
finish FAIL
