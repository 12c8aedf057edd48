# ----------------------------------------------------------------------------
# kvp_slice.toml  Sign-off configuration of the slice
# ----------------------------------------------------------------------------
include = "signoff/kvp_slice.limits.toml"
design  = "designs/kvp_slice.json"

# The constraint audit times a search from each of the 4,522 ports in turn.
# One search took 0.91 s in an OpenROAD session on the routed slice, and
# 0.76 s with the port delays given as numbers, so about 70 minutes a mode.
patience = 8

[files]
synth = "build/kvp_slice/1_synth.v"
def   = "build/kvp_slice/final.def"
gds   = "build/kvp_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kvp_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvp_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Lane stages register both sides of every slice port, so a third of the
# period (311 ps) is left outside for the neighbour and the channel wire.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name   = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The power virus has packets of two beats that end inside a key, so that
# the parse state and the line carry are written and read at every packet
[power]
workload = "test=virus"
# Averaged over the steady state of every slice, without the ramp and the drain
from_ns  = "virus_steady_from_ns"
to_ns    = "virus_steady_to_ns"
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram7_64x28  = 0.3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "chains are stitched after synthesis and rst_n arrives synchronized, so the slice reads only scan_en in test"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by place after synthesis"
