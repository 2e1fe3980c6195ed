# ----------------------------------------------------------------------------
# kyneton_rtw_revb.toml
# Sign-off configuration of Kyneton-RTW revision B
# ----------------------------------------------------------------------------

# A variant of the block, so that the block's locked limits and its pending
# rows apply to it too
name    = "kyneton_rtw-revb"
include = ["signoff/kyneton_rtw.limits.toml", "signoff/kyneton_rtw.sources.toml",
           "signoff/kyneton_rtw.common.toml"]
design  = "design.json"

# The ECO variant's results. Its synthesized netlist is the base's own copy.
[vars]
results = "build/flow/results/asap7/kyneton_rtw/revb"
base    = "build/flow/results/asap7/kyneton_rtw/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/shift.sdc"]

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------

# The ECO moves the table-port pins and the buffers beside them, and may
# size or add buffers. Ports, the clock tree with every clock buffer, gate
# and sink, the logic and the outline stay as in the base's routed database,
# and so do every other pin's shape, edge and order.
# A flop that the ECO moves to another clock leaf changes the sinks of two
# leaf nets, which clock_tree reports. Each such flop is added to except by
# the name that the failure prints, and the reason names it with its old and
# new leaf buffer, so that clock_tree still holds every clock buffer, gate
# and the clock pin, and any other sink change fails. No flop is listed while
# none is moved, since an except that matches no change fails too.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["tbl_*"]
reason = "tbl_*: revision B moves the table port's pins to the northern third of the east edge"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# At most 3% of the instances added, moved, resized or removed
[[goal]]
figure = "disturbed_pct"
value  = "100.0 * (cells_added + cells_moved + cells_resized + cells_removed) / placed_cells"
max    = 3.0
