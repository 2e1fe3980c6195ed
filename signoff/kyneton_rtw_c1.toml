# ----------------------------------------------------------------------------
# kyneton_rtw_c1.toml
# Sign-off configuration of change C1 on the base
# ----------------------------------------------------------------------------

# A variant of the block, so that the block's locked limits and its pending
# rows apply to it too. The sources are the patched copy that make c1-sources
# writes.
name    = "kyneton_rtw-c1"
include = ["signoff/kyneton_rtw.limits.toml", "signoff/kyneton_rtw.sources.toml",
           "signoff/kyneton_rtw.common.toml"]
# Sign-off takes at most twelve bench runs. The design file runs the base's
# runs except walk_key, and c1_all in its place, which runs the four C1
# sequences in turn. walk_key is aimed at the walk-cache key, which neither
# the error injection nor the registers use, and every drawn mutant that it
# catches is also caught by another run. make c1-bench still runs it.
design  = "eco/c1/design.json"

[vars]
results = "build/flow/results/asap7/kyneton_rtw/c1"
synth   = "build/flow/results/asap7/kyneton_rtw/c1_synth"
start   = "build/flow/results/asap7/kyneton_rtw/base"

[files]
synth = "$synth/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------

# The change is made in metal on the routed base with spare cells, so every
# cell stays where it is and only the wiring changes.
[frozen]
start  = "$start/6_final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "change C1 is a metal-only edit of the routed base that rewires spare cells"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
