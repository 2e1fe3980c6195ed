# ----------------------------------------------------------------------------
# kyneton_rtw.common.toml
# Sign-off settings shared by both revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The shipped models OR each write into the old word, and the register
# file's model has other ports than its LEF, so every macro uses its own.
[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through its own reset synchronizer"

# The crossing is a four-phase handshake. Request, acknowledge and the reset
# hold and echo flags each enter a two-flop synchronizer in the other domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_crossing_core.acknowledge", "u_config.u_crossing_core.core_echo",
          "u_config.u_crossing_core.core_hold", "u_config.u_crossing_ring.request",
          "u_config.u_crossing_ring.ring_echo", "u_config.u_crossing_ring.ring_hold"]
reason = "handshake levels of the ring/core register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_crossing_core.read_data"]
to     = ["u_config.u_ring_node.fetch_data"]
reason = "read data held stable by the core until the ring side has seen the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_crossing_ring.access_addr", "u_config.u_crossing_ring.access_data",
          "u_config.u_crossing_ring.access_write"]
reason = "access held stable by the ring side from before it raises the request until it sees the acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["tbl_resp_data[56]", "tbl_resp_data[57]", "tbl_resp_data[58]", "tbl_resp_data[59]"]
reason = "bits 59 to 56 are reserved in every table entry format and are not read"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A 3:2 rectangle at 50% utilization
[[goal]]
figure = "utilisation_pct"
min    = 45
max    = 55

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.485
max    = 1.515
