# ----------------------------------------------------------------------------
# scan_procs.tcl
# Scan chain procedures shared by stitching and reordering
# ----------------------------------------------------------------------------

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A synchronizer's first stage goes straight ahead of its second stage, so
# that it feeds nothing but that stage, and never ends a chain. The second
# stage is the flop whose D input the first stage reaches through logic (an
# inverter, a reset gate), since synthesis may name it after the
# synchronizer's output.
proc first_stage {inst} {
  regexp {(^|[./])stage1(\$|$)} [$inst getName]
}

proc next_flops {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set loads {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[$load findITerm SI] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$load getName]
          }
        } elseif {![[$load getMaster] isSequential]} {
          lappend loads [[$load getFirstOutput] getNet]
        }
      }
    }
    set nets $loads
  }
  return [lsort -unique $found]
}

proc place_first_stages {chain} {
  foreach flop $chain {
    set inst [lindex $flop 0]
    if {![first_stage $inst]} {
      continue
    }
    set at [lsearch -exact $chain $flop]
    set chain [lreplace $chain $at $at]
    set names [lmap other $chain {[lindex $other 0] getName}]
    set next [next_flops $inst]
    if {[llength $next] == 1 && [lsearch -exact $names [lindex $next 0]] >= 0} {
      set at [lsearch -exact $names [lindex $next 0]]
    } elseif {$at == [llength $chain]} {
      incr at -1
    }
    set chain [linsert $chain $at $flop]
  }
  return $chain
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}
