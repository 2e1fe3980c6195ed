# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the Kyneton-RTW block
# ----------------------------------------------------------------------------

# Static drop budget: 2% of 0.63 V, 12.6 mV a rail. Nine SRAMs at 3 mW and
# 20 mW of logic draw 75 mA a rail, fed from bumps on a 50 um pitch through
# 16 um pads on M9. Worst drop, at a payload SRAM on the east edge (VSS):
#
# Level                          Drop     Alternative
# M8/M9 mesh, 1.6 um at 5.4 um   4.9 mV   a 10.8 um pitch drops about 2.5 times as much
# M7 and M7-M8 vias              0.4 mV
# SRAM grid, M7 to the M4 pins   2.2 mV   core straps alone over an SRAM: 8 mV
# Total                          7.4 mV   1.2%

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, which stops the grid
# analysis of the final report (PSM-0021). The extraction rules' values set
# here are stored with the technology in the database for every later stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018                -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018                -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000

# Mesh that forms the supply pins
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 1.000 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 1.000 -extend_to_boundary

# The default via arrays above M6 break the deck's cut spacing. Between M6
# and M7 the cuts stand 34 nm apart across the strap at a single pitch, and
# V6 needs 45 nm, so the arrays there keep one column per 0.34 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================

# Each SRAM draws its supply through M4 pins across its full width. Its own
# M5 to M7 straps replace the core's over it: the core's M6 gave too few
# M5-M6 vias, and its M7 pitch misses one rail over a 6 um wide SRAM. The
# grid has no halo, since with 2 um the rows between the stacked payload
# SRAMs were left without straps (PDN-0179).
#
# Sign-off read 13.6 mV (2.16%) at the payload SRAMs' VDD pins in run 8,
# about 6 mV of it between the M7 straps and the pins, with M5 at a 2.16 um
# pitch and M6 and M7 0.544 um wide at 2.7 and 5.4 um. With only the SRAMs
# drawing current and the grid fed at its pins, the drop to the worst SRAM
# fell from 3.9 to 1.8 mV with straps of 0.8 um at a 2.7 um pitch. Those
# broke the deck's 640 nm maximum width of M6 and M7 (M6.W.2, M7.W.2, seen
# at sign-off in run 11), so the same metal is laid as 0.544 um straps at a
# 1.8 um pitch. A width of a multiple of 64 nm breaks M6.W.3 and M7.W.3.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}

define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid sram -layer M6 -width 0.544 -spacing 0.356 -pitch 1.8  -offset 0.300
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8  -offset 0.300

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
