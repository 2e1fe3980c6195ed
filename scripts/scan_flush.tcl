#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# scan_flush.tcl
# Scan shift simulation of a netlist, every chain
# ----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

array set option {-design {} -chains {} -out build/scan_flush -fault {}}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "usage: scan_flush.tcl -design NETLIST.v|DATABASE.odb -chains scan_chains.txt \[-out FOLDER\] \[-fault CHAIN\]"
    exit 2
  }
  set option($name) $value
}
set out [file normalize $option(-out)]
file mkdir $out

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ============================================================================
# Chains
# ============================================================================

set chains [dict create]
foreach line [split [read_file $option(-chains)] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    dict set chains $index [dict create clock $clock length $length flops {}]
  } elseif {[string length $line] && ![string match #* $line]} {
    dict with chains $index {
      lappend flops [string map {\\ {}} $line]
    }
  }
}
dict for {index chain} $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    error "chain $index lists [llength [dict get $chain flops]] flops for a length of [dict get $chain length]"
  }
}

# ============================================================================
# Netlist
# ============================================================================

set netlist $option(-design)
if {[file extension $netlist] eq ".odb"} {
  write_file $out/write_netlist.tcl "read_db [file normalize $netlist]\nwrite_verilog $out/netlist.v\n"
  exec openroad -no_init -no_splash -exit $out/write_netlist.tcl > $out/write_netlist.log 2>@1
  set netlist $out/netlist.v
}
set text [read_file $netlist]

# Deliberate fault: one SI pin tied low in a copy of the netlist
if {$option(-fault) ne ""} {
  set flops [dict get $chains $option(-fault) flops]
  set position [expr {[llength $flops] / 2}]
  set victim [lindex $flops $position]
  puts "Deliberate fault: SI of $victim (chain $option(-fault), flop $position) tied low; chain $option(-fault) must fail"
  set start [string first "\\$victim " $text]
  if {$start < 0} {
    set start [string first " $victim (" $text]
  }
  set end [string first ");" $text $start]
  if {$start < 0 || ![regexp -start $start -indices {\.SI\(([^()]*)\)} $text -> connection]
      || [lindex $connection 0] > $end} {
    error "no SI connection of $victim in $netlist"
  }
  set text [string replace $text {*}$connection "1'b0"]
  set netlist $out/netlist_fault.v
  write_file $netlist $text
}

# ============================================================================
# Cell models
# ============================================================================

# Logic from the kit's Liberty (typical corner, any threshold the netlist
# uses). Yosys skips the clock gates, whose Liberty is a state table, so
# their model is written here.
set libraries {}
foreach vt [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:R|L|SL)\M} $text]] {
  set vt [lindex [split $vt _] end]
  set name [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${name}_TT_nldm_*]
  }
}
exec yosys -q -p "read_liberty -ignore_miss_func [join $libraries]; write_verilog -noattr $out/cells.v" > $out/cells.log 2>@1

set gates {}
foreach gate [lsort -unique [regexp -all -inline {\mICGx\w+_ASAP7_75t_\w+} $text]] {
  append gates "module $gate (input CLK, input ENA, input SE, output GCLK);\n"
  append gates "  reg enable_latch;\n"
  append gates "  always @* if (!CLK) enable_latch = ENA | SE;\n"
  append gates "  assign GCLK = CLK & enable_latch;\n"
  append gates "endmodule\n\n"
}

# Taps and fillers have no Liberty and no signal pins
set defined [lmap {- name} [regexp -all -inline -line {^module (\w+)} [read_file $out/cells.v]$gates] {set name}]
foreach cell [lsort -unique [regexp -all -inline {\m\w+_ASAP7_75t_\w+} $text]] {
  if {$cell ni $defined} {
    append gates "module $cell;\nendmodule\n\n"
  }
}
write_file $out/cell_stubs.v $gates

# ============================================================================
# Simulation
# ============================================================================

set arguments {}
dict for {index chain} $chains {
  lappend arguments +length$index=[dict get $chain length]
}
exec verilator --binary -j 4 --top-module scan_flush -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $out/obj_dir $root/scripts/scan_flush.sv $netlist $out/cells.v $out/cell_stubs.v \
  {*}[glob $root/models/*.v] > $out/verilator.log 2>@1
catch {exec $out/obj_dir/Vscan_flush {*}$arguments 2>@1} log
write_file $out/flush.log $log

# ============================================================================
# Report
# ============================================================================

set failed 0
dict for {index chain} $chains {
  if {![regexp -line "^(PASS|FAIL) chain +$index .*$" $log line verdict]} {
    puts "FAIL chain $index: no result"
    incr failed
    continue
  }
  puts "$line  [dict get $chain clock]"
  if {$verdict ne "PASS"} {
    incr failed
  }
}
if {$failed || ![regexp -line {^SCAN FLUSH PASSED} $log]} {
  puts "SCAN FLUSH FAILED: $failed of [dict size $chains] chains"
  exit 1
}
puts "SCAN FLUSH PASSED: [dict size $chains] chains"
