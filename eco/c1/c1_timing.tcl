# ----------------------------------------------------------------------------
# c1_timing.tcl
# Setup and hold of the paths that change C1 touches
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Pins of the changed logic: the injection registers' inputs, the read-back
# bit and the fill word's check bit at their loads, and the new register
set pins {}
foreach name {u_config/u_regs/inject_single$_SDFFE_PP0P_ u_config/u_regs/inject_double$_SDFFE_PP0P_} {
  lappend pins "$name/D"
}
foreach name [list {u_config/read_value\[2\]} {u_lookup/fill_word\[40\]} c1_read_value c1_fill_parity c1_check_next] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

foreach pin [lsort -unique $pins] {
  set setup [get_property [get_pins $pin] slack_max]
  set hold  [get_property [get_pins $pin] slack_min]
  puts [format "path %-60s setup %8.1f  hold %8.1f" $pin $setup $hold]
}
