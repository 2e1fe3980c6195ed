# ----------------------------------------------------------------------------
# route_prepare.tcl
# Repair margins of global routing
# ----------------------------------------------------------------------------

# Repair after global routing judges slack and slew from the global routes.
# In run 8 that estimate read setup WNS +0.2 ps and no slew over the limit,
# where sign-off, from the extracted routes, read -32.9 ps and 55 scan-enable
# pins up to 11% over Liberty's limit. Only this stage repairs with these
# margins, since the hook runs in its own session.
set ::env(SETUP_SLACK_MARGIN) 40
set ::env(SLEW_MARGIN)        20
set ::env(CAP_MARGIN)         20
