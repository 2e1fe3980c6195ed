# ----------------------------------------------------------------------------
# kyneton_rtw.toml
# Sign-off configuration of the Kyneton-RTW block
# ----------------------------------------------------------------------------

include = ["signoff/kyneton_rtw.limits.toml", "signoff/kyneton_rtw.sources.toml",
           "signoff/kyneton_rtw.common.toml"]
design  = "design.json"

# An earlier stage's database can be judged with -D stage=3_place
[vars]
results = "build/flow/results/asap7/kyneton_rtw/base"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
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
