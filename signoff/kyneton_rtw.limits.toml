# ----------------------------------------------------------------------------
# kyneton_rtw.limits.toml
# Specification limits of the Kyneton-RTW block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

# Each SRAM is counted at 3 mW, and drop is judged at the slow corner
[power]
corner   = "SS"
macro_mw = { fakeram_32x46 = 3.0, fakeregfile_128x64 = 3.0, fakeram_256x64 = 3.0, fakeram7_256x32 = 3.0 }

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.033]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "resp_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "tbl_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Scan ports, and every functional port while shifting
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# One lookup per cycle on back-to-back hits
[[goal]]
figure = "bench_hit_lookups_per_kcycle"
min    = 1000

# Hit latency, pin to pin
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 7

# Outline fixed at RTL freeze from the frozen RTL's measured area: a 3:2
# rectangle of 189.972 x 126.630 um at 50% utilization
[[goal]]
figure = "die_area_um2"
min    = 24000
max    = 24110
