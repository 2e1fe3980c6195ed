# ----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire model and SRAM clock pins before CTS
# ----------------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M4 and M5. M5's own values give the tree builder the delays that
# the routed tree has.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives the macros a tree of their own, which clocks them
# well ahead of the flops around them. Their clock pins are taken off the
# net here and joined to the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 910 "Disconnected [llength $::sram_clock_pins] SRAM clock pins."
