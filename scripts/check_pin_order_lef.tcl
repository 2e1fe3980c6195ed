#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# check_pin_order_lef.tcl
# Pin-order table against the LEF abstract
# ----------------------------------------------------------------------------

# Usage: check_pin_order_lef.tcl -lef ABSTRACT.lef -pins TABLE.csv

array set option {-lef {} -pins {}}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "usage: check_pin_order_lef.tcl -lef ABSTRACT.lef -pins TABLE.csv"
    exit 2
  }
  set option($name) $value
}

set failures 0
proc fail {text} {
  upvar #0 failures failures
  puts "FAIL  $text"
  incr failures
}

proc finish {} {
  upvar #0 failures failures
  if {$failures == 0} {
    puts "PIN ORDER LEF PASS"
    exit 0
  }
  puts "PIN ORDER LEF FAIL"
  exit 1
}

proc lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines [split $text \n]
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  return $lines
}

foreach {key label} {-lef LEF -pins "pin table"} {
  if {$option($key) eq "" || ![file isfile $option($key)] || [file size $option($key)] == 0} {
    fail "no $label at '$option($key)'"
  }
}
if {$failures} finish

set number {-?[0-9]+(?:\.[0-9]+)?}
set edges {north east south west}

# ============================================================================
# LEF abstract
# ============================================================================

# Every line must match a statement of its section. Pin shapes are kept by
# pin, the obstructions are only stepped over.
set dbu        {}
set macro      {}
set macros     0
set size       {}
set origin     {0 0}
set lef_pins   {}
array set use       {}
array set direction {}
array set shapes    {}
set state      library
set line_count 0
set unparsed   0
foreach line [lines $option(-lef)] {
  incr line_count
  set text [regsub -all {\s+} [string trim $line] " "]
  if {$text eq "" || [string index $text 0] eq "#"} continue

  set parsed 1
  switch $state {
    library {
      if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $text]} {
      } elseif {$text eq "UNITS"} {
        set state units
      } elseif {[regexp {^MACRO (\S+)$} $text -> macro]} {
        incr macros
        set state macro
      } elseif {$text eq "END LIBRARY"} {
        set state done
      } else {
        set parsed 0
      }
    }
    units {
      if {[regexp {^DATABASE MICRONS ([0-9]+) ;$} $text -> dbu]} {
      } elseif {$text eq "END UNITS"} {
        set state library
      } else {
        set parsed 0
      }
    }
    macro {
      if {[regexp {^(FOREIGN \S+( \S+ \S+)?|CLASS BLOCK|SYMMETRY[ A-Z0-9]*) ;$} $text]} {
      } elseif {[regexp "^SIZE ($number) BY ($number) ;\$" $text -> width height]} {
        set size [list $width $height]
      } elseif {[regexp "^ORIGIN ($number) ($number) ;\$" $text -> x y]} {
        set origin [list $x $y]
      } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
        if {$pin in $lef_pins} {
          fail "LEF line $line_count: pin $pin given twice"
        }
        lappend lef_pins $pin
        set use($pin)       SIGNAL
        set direction($pin) {}
        set shapes($pin)    {}
        set state pin
      } elseif {$text eq "OBS"} {
        set state obstruction
      } elseif {$text eq "END $macro"} {
        set state library
      } else {
        set parsed 0
      }
    }
    pin {
      if {[regexp {^DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU)( TRISTATE)? ;$} $text -> value]} {
        set direction($pin) [string tolower $value]
      } elseif {[regexp {^USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;$} $text -> value]} {
        set use($pin) $value
      } elseif {[regexp {^SHAPE [A-Z]+ ;$} $text]} {
      } elseif {$text eq "PORT"} {
        set layer {}
        set state port
      } elseif {$text eq "END $pin"} {
        set state macro
      } else {
        set parsed 0
      }
    }
    port {
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
      } elseif {[regexp "^RECT ($number) ($number) ($number) ($number) ;\$" $text -> x1 y1 x2 y2]
                && $layer ne ""} {
        lappend shapes($pin) [list $layer $x1 $y1 $x2 $y2]
      } elseif {$text eq "END"} {
        set state pin
      } else {
        set parsed 0
      }
    }
    obstruction {
      if {[regexp {^LAYER \S+ ;$} $text]
          || [regexp "^RECT $number $number $number $number ;\$" $text]} {
      } elseif {$text eq "END"} {
        set state macro
      } else {
        set parsed 0
      }
    }
    done {
      set parsed 0
    }
  }
  if {!$parsed} {
    incr unparsed
    if {$unparsed <= 20} {
      fail "LEF line $line_count: not parsed in $state: $text"
    }
  }
}
if {$unparsed > 20} {
  fail "LEF: [expr {$unparsed - 20}] more lines not parsed"
}

if {$state ne "done"} {
  fail "LEF ends inside $state, without END LIBRARY"
}
if {$macros != 1} {
  fail "LEF holds $macros macros, one expected"
}
if {$dbu eq "" || $size eq ""} {
  fail "LEF gives no DATABASE MICRONS or no SIZE"
}
if {$failures} finish

# ============================================================================
# Edge and position of each LEF pin
# ============================================================================

# Coordinates go to integer database units, so that a pin is on an edge only
# where it meets the boundary exactly. As in the table, supply pins are left
# out, every signal pin needs one shape on exactly one edge, and the position
# is the centre along the edge from the south-west corner.
proc units {value} {
  upvar #0 dbu dbu
  return [expr {round($value * $dbu)}]
}

lassign $origin origin_x origin_y
set west  [units [expr {-$origin_x}]]
set south [units [expr {-$origin_y}]]
set east  [expr {$west + [units [lindex $size 0]]}]
set north [expr {$south + [units [lindex $size 1]]}]

set supplies {}
set lef_rows {}
foreach pin $lef_pins {
  if {$use($pin) in {POWER GROUND}} {
    lappend supplies $pin
    continue
  }

  if {[llength $shapes($pin)] != 1} {
    fail "$pin: [llength $shapes($pin)] shapes in the LEF, one expected"
    continue
  }
  lassign [lindex $shapes($pin) 0] layer x1 y1 x2 y2
  lassign [list [units $x1] [units $y1] [units $x2] [units $y2]] x1 y1 x2 y2

  set touched {}
  if {$y2 == $north} { lappend touched north }
  if {$x2 == $east}  { lappend touched east }
  if {$y1 == $south} { lappend touched south }
  if {$x1 == $west}  { lappend touched west }
  if {[llength $touched] != 1} {
    fail "$pin: touches [llength $touched] edges in the LEF, one expected"
    continue
  }
  set edge [lindex $touched 0]

  # Half database units
  if {$edge in {north south}} {
    set position [expr {$x1 + $x2 - 2 * $west}]
  } else {
    set position [expr {$y1 + $y2 - 2 * $south}]
  }
  lappend lef_rows [list $pin $direction($pin) $edge $position $layer]
}

# Order along each edge by position, ties by name
set lef_rows [lsort -dictionary -index 0 $lef_rows]
set lef_rows [lsort -integer -index 3 $lef_rows]
set lef_sides [dict create]
foreach edge $edges {
  dict set lef_sides $edge {}
}
foreach row $lef_rows {
  lassign $row pin pin_direction edge position layer
  set lef_by_pin($pin) [dict create direction $pin_direction edge $edge layer $layer \
                          position [expr {$position / 2.0 / $dbu}]]
  dict lappend lef_sides $edge $pin
}

# ============================================================================
# Pin-order table
# ============================================================================

# Columns by header name, so that a table without direction or layer is
# still read. The order along an edge is the order of the rows.
set table_lines [lines $option(-pins)]
set header [split [lindex $table_lines 0] ,]
foreach column {pin edge position_um} {
  if {$column ni $header} {
    fail "pin table has no column $column in '[lindex $table_lines 0]'"
  }
}
if {$failures} finish

set columns [llength $header]
set table_sides [dict create]
foreach edge $edges {
  dict set table_sides $edge {}
}
set decimals 0
set line_count 1
foreach line [lrange $table_lines 1 end] {
  incr line_count
  set fields [split $line ,]
  if {[llength $fields] != $columns} {
    fail "table line $line_count: [llength $fields] fields, $columns expected: $line"
    continue
  }
  set row [dict create]
  foreach column $header value $fields {
    dict set row $column $value
  }
  set pin  [dict get $row pin]
  set edge [dict get $row edge]
  if {![regexp {^\S+$} $pin] || $edge ni $edges
      || ![regexp "^$number\$" [dict get $row position_um]]} {
    fail "table line $line_count: not parsed: $line"
    continue
  }
  if {[info exists table_by_pin($pin)]} {
    fail "table line $line_count: pin $pin given twice"
    continue
  }
  set fraction [lindex [split [dict get $row position_um] .] 1]
  set decimals [expr {max($decimals, [string length $fraction])}]
  set table_by_pin($pin) $row
  dict lappend table_sides $edge $pin
}
if {[array size table_by_pin] == 0} {
  fail "pin table lists no pins"
}
if {[array size lef_by_pin] == 0} {
  fail "LEF lists no signal pins"
}
if {$failures} finish

# ============================================================================
# Comparison
# ============================================================================

# A position agrees when it is within the coarser of the two resolutions,
# half the table's last digit or half a LEF database unit.
set tolerance [expr {max(0.5 * pow(10, -$decimals), 0.5 / $dbu) + 1e-9}]

foreach pin [lsort -dictionary [array names table_by_pin]] {
  if {$pin in $supplies} {
    fail "$pin: a supply pin in the LEF, a signal pin in the table"
  } elseif {$pin ni $lef_pins} {
    fail "$pin: in the table, not in the LEF"
  }
}
foreach pin [lsort -dictionary [array names lef_by_pin]] {
  if {![info exists table_by_pin($pin)]} {
    fail "$pin: in the LEF, not in the table"
  }
}

foreach pin [lsort -dictionary [array names table_by_pin]] {
  if {![info exists lef_by_pin($pin)]} continue
  set row    $table_by_pin($pin)
  set record $lef_by_pin($pin)

  set edge [dict get $row edge]
  if {$edge ne [dict get $record edge]} {
    fail "$pin: edge $edge in the table, [dict get $record edge] in the LEF"
    continue
  }

  scan [dict get $row position_um] %f table_position
  set lef_position   [dict get $record position]
  if {abs($table_position - $lef_position) > $tolerance} {
    fail [format "%s: position %s um in the table, %.4f in the LEF" $pin [dict get $row position_um] $lef_position]
  }

  foreach column {layer direction} {
    if {[dict exists $row $column] && [dict get $row $column] ne [dict get $record $column]} {
      fail "$pin: $column [dict get $row $column] in the table, [dict get $record $column] in the LEF"
    }
  }
}

# The order is compared among the pins that both sides place on the edge, so
# that a pin missing or on another edge does not shift every pin after it.
foreach edge $edges {
  set shared {}
  foreach pin [dict get $lef_sides $edge] {
    if {[info exists table_by_pin($pin)] && [dict get $table_by_pin($pin) edge] eq $edge} {
      lappend shared $pin
    }
  }
  set table_order {}
  foreach pin [dict get $table_sides $edge] {
    if {$pin in $shared} {
      lappend table_order $pin
    }
  }
  set count [llength $shared]
  set rank 0
  foreach pin $table_order {
    incr rank
    set lef_rank [expr {[lsearch -exact $shared $pin] + 1}]
    if {$lef_rank != $rank} {
      fail "$pin: order $rank of $count on the $edge edge in the table, $lef_rank in the LEF"
    }
  }
}

# ============================================================================
# Summary
# ============================================================================

set counts {}
foreach edge $edges {
  lappend counts "$edge [llength [dict get $table_sides $edge]]/[llength [dict get $lef_sides $edge]]"
}
puts "pins: [array size table_by_pin] in the table, [array size lef_by_pin] signal pins in the LEF,\
      [llength $supplies] supply pins left out"
puts "pins by edge, table/LEF: [join $counts {, }]"
puts [format "position tolerance %.4f um, mismatches %d" $tolerance $failures]
finish
