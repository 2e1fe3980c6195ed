#!/bin/sh
# ----------------------------------------------------------------------------
# openroad_fixed.sh
# OpenROAD with address-space randomization off
# ----------------------------------------------------------------------------

# Some of OpenROAD's steps visit objects in the order of their addresses,
# which address-space randomization changes from run to run
exec setarch "$(uname -m)" --addr-no-randomize openroad "$@"
