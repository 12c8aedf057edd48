# ----------------------------------------------------------------------------
# ballast_kvp.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/ballast_kvp.limits.toml"
design  = "designs/ballast_kvp.json"

[files]
synth = "build/ballast_kvp/1_synth.v"
def   = "build/ballast_kvp/final.def"
gds   = "build/ballast_kvp/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ballast_kvp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ballast_kvp.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The slice is hardened once and placed eight times
[[macro]]
name = "kvp_slice"
lef  = "build/kvp_slice/views/kvp_slice.lef"
gds  = "build/kvp_slice/final.gds"
lib  = { slow = "build/kvp_slice/views/kvp_slice_SS.lib", typical = "build/kvp_slice/views/kvp_slice_TT.lib", fast = "build/kvp_slice/views/kvp_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The virus run drives the workload's traffic but only reports its byte rate,
# so it passes on the netlist where the workload run stops on that miss.
[power]
workload = "test=virus"
# Averaged over the steady state of every slice, without the ramp and the drain
from_ns  = "virus_steady_from_ns"
to_ns    = "virus_steady_to_ns"
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram7_64x28  = 0.3

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through their synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by place after synthesis"
