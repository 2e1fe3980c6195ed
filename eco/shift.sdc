# ----------------------------------------------------------------------------
# shift.sdc
# Scan-shift constraints of revision B
# ----------------------------------------------------------------------------

# Units: ps and fF

# Every port has the same 4 ns budget in both revisions while shifting, so
# revision B takes the base constraints unchanged.
source [file join [file dirname [info script]] .. constraints shift.sdc]
