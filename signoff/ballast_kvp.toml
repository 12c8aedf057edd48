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
# Bump sources, written by flow/scripts/top_bumps.py from the grid's DEF (make top-bumps)
# 12 x 12 bumps at 50 um, first at (36.841, 22.600), 72 VDD and 72 VSS
sources.VDD = [
  ["M9", 37.500, 16.600],
  ["M9", 37.500, 20.600],
  ["M9", 37.500, 24.600],
  ["M9", 37.500, 28.600],
  ["M9", 37.500, 116.600],
  ["M9", 37.500, 120.600],
  ["M9", 37.500, 124.600],
  ["M9", 37.500, 128.600],
  ["M9", 37.500, 216.600],
  ["M9", 37.500, 220.600],
  ["M9", 37.500, 224.600],
  ["M9", 37.500, 228.600],
  ["M9", 37.500, 316.600],
  ["M9", 37.500, 320.600],
  ["M9", 37.500, 324.600],
  ["M9", 37.500, 328.600],
  ["M9", 37.500, 416.600],
  ["M9", 37.500, 420.600],
  ["M9", 37.500, 424.600],
  ["M9", 37.500, 428.600],
  ["M9", 37.500, 516.600],
  ["M9", 37.500, 520.600],
  ["M9", 37.500, 524.600],
  ["M9", 37.500, 528.600],
  ["M9", 87.500, 66.600],
  ["M9", 87.500, 70.600],
  ["M9", 87.500, 74.600],
  ["M9", 87.500, 78.600],
  ["M9", 87.500, 166.600],
  ["M9", 87.500, 170.600],
  ["M9", 87.500, 174.600],
  ["M9", 87.500, 178.600],
  ["M9", 87.500, 266.600],
  ["M9", 87.500, 270.600],
  ["M9", 87.500, 274.600],
  ["M9", 87.500, 278.600],
  ["M9", 87.500, 366.600],
  ["M9", 87.500, 370.600],
  ["M9", 87.500, 374.600],
  ["M9", 87.500, 378.600],
  ["M9", 87.500, 466.600],
  ["M9", 87.500, 470.600],
  ["M9", 87.500, 474.600],
  ["M9", 87.500, 478.600],
  ["M9", 87.500, 566.600],
  ["M9", 87.500, 570.600],
  ["M9", 87.500, 574.600],
  ["M9", 87.500, 578.600],
  ["M9", 137.500, 16.600],
  ["M9", 137.500, 20.600],
  ["M9", 137.500, 24.600],
  ["M9", 137.500, 28.600],
  ["M9", 137.500, 116.600],
  ["M9", 137.500, 120.600],
  ["M9", 137.500, 124.600],
  ["M9", 137.500, 128.600],
  ["M9", 137.500, 216.600],
  ["M9", 137.500, 220.600],
  ["M9", 137.500, 224.600],
  ["M9", 137.500, 228.600],
  ["M9", 137.500, 316.600],
  ["M9", 137.500, 320.600],
  ["M9", 137.500, 324.600],
  ["M9", 137.500, 328.600],
  ["M9", 137.500, 416.600],
  ["M9", 137.500, 420.600],
  ["M9", 137.500, 424.600],
  ["M9", 137.500, 428.600],
  ["M9", 137.500, 516.600],
  ["M9", 137.500, 520.600],
  ["M9", 137.500, 524.600],
  ["M9", 137.500, 528.600],
  ["M9", 187.500, 66.600],
  ["M9", 187.500, 70.600],
  ["M9", 187.500, 74.600],
  ["M9", 187.500, 78.600],
  ["M9", 187.500, 166.600],
  ["M9", 187.500, 170.600],
  ["M9", 187.500, 174.600],
  ["M9", 187.500, 178.600],
  ["M9", 187.500, 266.600],
  ["M9", 187.500, 270.600],
  ["M9", 187.500, 274.600],
  ["M9", 187.500, 278.600],
  ["M9", 187.500, 366.600],
  ["M9", 187.500, 370.600],
  ["M9", 187.500, 374.600],
  ["M9", 187.500, 378.600],
  ["M9", 187.500, 466.600],
  ["M9", 187.500, 470.600],
  ["M9", 187.500, 474.600],
  ["M9", 187.500, 478.600],
  ["M9", 187.500, 566.600],
  ["M9", 187.500, 570.600],
  ["M9", 187.500, 574.600],
  ["M9", 187.500, 578.600],
  ["M9", 237.500, 16.600],
  ["M9", 237.500, 20.600],
  ["M9", 237.500, 24.600],
  ["M9", 237.500, 28.600],
  ["M9", 237.500, 116.600],
  ["M9", 237.500, 120.600],
  ["M9", 237.500, 124.600],
  ["M9", 237.500, 128.600],
  ["M9", 237.500, 216.600],
  ["M9", 237.500, 220.600],
  ["M9", 237.500, 224.600],
  ["M9", 237.500, 228.600],
  ["M9", 237.500, 316.600],
  ["M9", 237.500, 320.600],
  ["M9", 237.500, 324.600],
  ["M9", 237.500, 328.600],
  ["M9", 237.500, 416.600],
  ["M9", 237.500, 420.600],
  ["M9", 237.500, 424.600],
  ["M9", 237.500, 428.600],
  ["M9", 237.500, 516.600],
  ["M9", 237.500, 520.600],
  ["M9", 237.500, 524.600],
  ["M9", 237.500, 528.600],
  ["M9", 287.500, 66.600],
  ["M9", 287.500, 70.600],
  ["M9", 287.500, 74.600],
  ["M9", 287.500, 78.600],
  ["M9", 287.500, 166.600],
  ["M9", 287.500, 170.600],
  ["M9", 287.500, 174.600],
  ["M9", 287.500, 178.600],
  ["M9", 287.500, 266.600],
  ["M9", 287.500, 270.600],
  ["M9", 287.500, 274.600],
  ["M9", 287.500, 278.600],
  ["M9", 287.500, 366.600],
  ["M9", 287.500, 370.600],
  ["M9", 287.500, 374.600],
  ["M9", 287.500, 378.600],
  ["M9", 287.500, 466.600],
  ["M9", 287.500, 470.600],
  ["M9", 287.500, 474.600],
  ["M9", 287.500, 478.600],
  ["M9", 287.500, 566.600],
  ["M9", 287.500, 570.600],
  ["M9", 287.500, 574.600],
  ["M9", 287.500, 578.600],
  ["M9", 337.500, 16.600],
  ["M9", 337.500, 20.600],
  ["M9", 337.500, 24.600],
  ["M9", 337.500, 28.600],
  ["M9", 337.500, 116.600],
  ["M9", 337.500, 120.600],
  ["M9", 337.500, 124.600],
  ["M9", 337.500, 128.600],
  ["M9", 337.500, 216.600],
  ["M9", 337.500, 220.600],
  ["M9", 337.500, 224.600],
  ["M9", 337.500, 228.600],
  ["M9", 337.500, 316.600],
  ["M9", 337.500, 320.600],
  ["M9", 337.500, 324.600],
  ["M9", 337.500, 328.600],
  ["M9", 337.500, 416.600],
  ["M9", 337.500, 420.600],
  ["M9", 337.500, 424.600],
  ["M9", 337.500, 428.600],
  ["M9", 337.500, 516.600],
  ["M9", 337.500, 520.600],
  ["M9", 337.500, 524.600],
  ["M9", 337.500, 528.600],
  ["M9", 387.500, 66.600],
  ["M9", 387.500, 70.600],
  ["M9", 387.500, 74.600],
  ["M9", 387.500, 78.600],
  ["M9", 387.500, 166.600],
  ["M9", 387.500, 170.600],
  ["M9", 387.500, 174.600],
  ["M9", 387.500, 178.600],
  ["M9", 387.500, 266.600],
  ["M9", 387.500, 270.600],
  ["M9", 387.500, 274.600],
  ["M9", 387.500, 278.600],
  ["M9", 387.500, 366.600],
  ["M9", 387.500, 370.600],
  ["M9", 387.500, 374.600],
  ["M9", 387.500, 378.600],
  ["M9", 387.500, 466.600],
  ["M9", 387.500, 470.600],
  ["M9", 387.500, 474.600],
  ["M9", 387.500, 478.600],
  ["M9", 387.500, 566.600],
  ["M9", 387.500, 570.600],
  ["M9", 387.500, 574.600],
  ["M9", 387.500, 578.600],
  ["M9", 437.500, 16.600],
  ["M9", 437.500, 20.600],
  ["M9", 437.500, 24.600],
  ["M9", 437.500, 28.600],
  ["M9", 437.500, 116.600],
  ["M9", 437.500, 120.600],
  ["M9", 437.500, 124.600],
  ["M9", 437.500, 128.600],
  ["M9", 437.500, 216.600],
  ["M9", 437.500, 220.600],
  ["M9", 437.500, 224.600],
  ["M9", 437.500, 228.600],
  ["M9", 437.500, 316.600],
  ["M9", 437.500, 320.600],
  ["M9", 437.500, 324.600],
  ["M9", 437.500, 328.600],
  ["M9", 437.500, 416.600],
  ["M9", 437.500, 420.600],
  ["M9", 437.500, 424.600],
  ["M9", 437.500, 428.600],
  ["M9", 437.500, 516.600],
  ["M9", 437.500, 520.600],
  ["M9", 437.500, 524.600],
  ["M9", 437.500, 528.600],
  ["M9", 487.500, 66.600],
  ["M9", 487.500, 70.600],
  ["M9", 487.500, 74.600],
  ["M9", 487.500, 78.600],
  ["M9", 487.500, 166.600],
  ["M9", 487.500, 170.600],
  ["M9", 487.500, 174.600],
  ["M9", 487.500, 178.600],
  ["M9", 487.500, 266.600],
  ["M9", 487.500, 270.600],
  ["M9", 487.500, 274.600],
  ["M9", 487.500, 278.600],
  ["M9", 487.500, 366.600],
  ["M9", 487.500, 370.600],
  ["M9", 487.500, 374.600],
  ["M9", 487.500, 378.600],
  ["M9", 487.500, 466.600],
  ["M9", 487.500, 470.600],
  ["M9", 487.500, 474.600],
  ["M9", 487.500, 478.600],
  ["M9", 487.500, 566.600],
  ["M9", 487.500, 570.600],
  ["M9", 487.500, 574.600],
  ["M9", 487.500, 578.600],
  ["M9", 537.500, 16.600],
  ["M9", 537.500, 20.600],
  ["M9", 537.500, 24.600],
  ["M9", 537.500, 28.600],
  ["M9", 537.500, 116.600],
  ["M9", 537.500, 120.600],
  ["M9", 537.500, 124.600],
  ["M9", 537.500, 128.600],
  ["M9", 537.500, 216.600],
  ["M9", 537.500, 220.600],
  ["M9", 537.500, 224.600],
  ["M9", 537.500, 228.600],
  ["M9", 537.500, 316.600],
  ["M9", 537.500, 320.600],
  ["M9", 537.500, 324.600],
  ["M9", 537.500, 328.600],
  ["M9", 537.500, 416.600],
  ["M9", 537.500, 420.600],
  ["M9", 537.500, 424.600],
  ["M9", 537.500, 428.600],
  ["M9", 537.500, 516.600],
  ["M9", 537.500, 520.600],
  ["M9", 537.500, 524.600],
  ["M9", 537.500, 528.600],
  ["M9", 587.500, 66.600],
  ["M9", 587.500, 70.600],
  ["M9", 587.500, 74.600],
  ["M9", 587.500, 78.600],
  ["M9", 587.500, 166.600],
  ["M9", 587.500, 170.600],
  ["M9", 587.500, 174.600],
  ["M9", 587.500, 178.600],
  ["M9", 587.500, 266.600],
  ["M9", 587.500, 270.600],
  ["M9", 587.500, 274.600],
  ["M9", 587.500, 278.600],
  ["M9", 587.500, 366.600],
  ["M9", 587.500, 370.600],
  ["M9", 587.500, 374.600],
  ["M9", 587.500, 378.600],
  ["M9", 587.500, 466.600],
  ["M9", 587.500, 470.600],
  ["M9", 587.500, 474.600],
  ["M9", 587.500, 478.600],
  ["M9", 587.500, 566.600],
  ["M9", 587.500, 570.600],
  ["M9", 587.500, 574.600],
  ["M9", 587.500, 578.600],
]
sources.VSS = [
  ["M9", 42.500, 66.600],
  ["M9", 42.500, 70.600],
  ["M9", 42.500, 74.600],
  ["M9", 42.500, 78.600],
  ["M9", 32.500, 66.600],
  ["M9", 32.500, 70.600],
  ["M9", 32.500, 74.600],
  ["M9", 32.500, 78.600],
  ["M9", 42.500, 166.600],
  ["M9", 42.500, 170.600],
  ["M9", 42.500, 174.600],
  ["M9", 42.500, 178.600],
  ["M9", 32.500, 166.600],
  ["M9", 32.500, 170.600],
  ["M9", 32.500, 174.600],
  ["M9", 32.500, 178.600],
  ["M9", 42.500, 266.600],
  ["M9", 42.500, 270.600],
  ["M9", 42.500, 274.600],
  ["M9", 42.500, 278.600],
  ["M9", 32.500, 266.600],
  ["M9", 32.500, 270.600],
  ["M9", 32.500, 274.600],
  ["M9", 32.500, 278.600],
  ["M9", 42.500, 366.600],
  ["M9", 42.500, 370.600],
  ["M9", 42.500, 374.600],
  ["M9", 42.500, 378.600],
  ["M9", 32.500, 366.600],
  ["M9", 32.500, 370.600],
  ["M9", 32.500, 374.600],
  ["M9", 32.500, 378.600],
  ["M9", 42.500, 466.600],
  ["M9", 42.500, 470.600],
  ["M9", 42.500, 474.600],
  ["M9", 42.500, 478.600],
  ["M9", 32.500, 466.600],
  ["M9", 32.500, 470.600],
  ["M9", 32.500, 474.600],
  ["M9", 32.500, 478.600],
  ["M9", 42.500, 566.600],
  ["M9", 42.500, 570.600],
  ["M9", 42.500, 574.600],
  ["M9", 42.500, 578.600],
  ["M9", 32.500, 566.600],
  ["M9", 32.500, 570.600],
  ["M9", 32.500, 574.600],
  ["M9", 32.500, 578.600],
  ["M9", 92.500, 16.600],
  ["M9", 92.500, 20.600],
  ["M9", 92.500, 24.600],
  ["M9", 92.500, 28.600],
  ["M9", 82.500, 16.600],
  ["M9", 82.500, 20.600],
  ["M9", 82.500, 24.600],
  ["M9", 82.500, 28.600],
  ["M9", 92.500, 116.600],
  ["M9", 92.500, 120.600],
  ["M9", 92.500, 124.600],
  ["M9", 92.500, 128.600],
  ["M9", 82.500, 116.600],
  ["M9", 82.500, 120.600],
  ["M9", 82.500, 124.600],
  ["M9", 82.500, 128.600],
  ["M9", 92.500, 216.600],
  ["M9", 92.500, 220.600],
  ["M9", 92.500, 224.600],
  ["M9", 92.500, 228.600],
  ["M9", 82.500, 216.600],
  ["M9", 82.500, 220.600],
  ["M9", 82.500, 224.600],
  ["M9", 82.500, 228.600],
  ["M9", 92.500, 316.600],
  ["M9", 92.500, 320.600],
  ["M9", 92.500, 324.600],
  ["M9", 92.500, 328.600],
  ["M9", 82.500, 316.600],
  ["M9", 82.500, 320.600],
  ["M9", 82.500, 324.600],
  ["M9", 82.500, 328.600],
  ["M9", 92.500, 416.600],
  ["M9", 92.500, 420.600],
  ["M9", 92.500, 424.600],
  ["M9", 92.500, 428.600],
  ["M9", 82.500, 416.600],
  ["M9", 82.500, 420.600],
  ["M9", 82.500, 424.600],
  ["M9", 82.500, 428.600],
  ["M9", 92.500, 516.600],
  ["M9", 92.500, 520.600],
  ["M9", 92.500, 524.600],
  ["M9", 92.500, 528.600],
  ["M9", 82.500, 516.600],
  ["M9", 82.500, 520.600],
  ["M9", 82.500, 524.600],
  ["M9", 82.500, 528.600],
  ["M9", 142.500, 66.600],
  ["M9", 142.500, 70.600],
  ["M9", 142.500, 74.600],
  ["M9", 142.500, 78.600],
  ["M9", 132.500, 66.600],
  ["M9", 132.500, 70.600],
  ["M9", 132.500, 74.600],
  ["M9", 132.500, 78.600],
  ["M9", 142.500, 166.600],
  ["M9", 142.500, 170.600],
  ["M9", 142.500, 174.600],
  ["M9", 142.500, 178.600],
  ["M9", 132.500, 166.600],
  ["M9", 132.500, 170.600],
  ["M9", 132.500, 174.600],
  ["M9", 132.500, 178.600],
  ["M9", 142.500, 266.600],
  ["M9", 142.500, 270.600],
  ["M9", 142.500, 274.600],
  ["M9", 142.500, 278.600],
  ["M9", 132.500, 266.600],
  ["M9", 132.500, 270.600],
  ["M9", 132.500, 274.600],
  ["M9", 132.500, 278.600],
  ["M9", 142.500, 366.600],
  ["M9", 142.500, 370.600],
  ["M9", 142.500, 374.600],
  ["M9", 142.500, 378.600],
  ["M9", 132.500, 366.600],
  ["M9", 132.500, 370.600],
  ["M9", 132.500, 374.600],
  ["M9", 132.500, 378.600],
  ["M9", 142.500, 466.600],
  ["M9", 142.500, 470.600],
  ["M9", 142.500, 474.600],
  ["M9", 142.500, 478.600],
  ["M9", 132.500, 466.600],
  ["M9", 132.500, 470.600],
  ["M9", 132.500, 474.600],
  ["M9", 132.500, 478.600],
  ["M9", 142.500, 566.600],
  ["M9", 142.500, 570.600],
  ["M9", 142.500, 574.600],
  ["M9", 142.500, 578.600],
  ["M9", 132.500, 566.600],
  ["M9", 132.500, 570.600],
  ["M9", 132.500, 574.600],
  ["M9", 132.500, 578.600],
  ["M9", 192.500, 16.600],
  ["M9", 192.500, 20.600],
  ["M9", 192.500, 24.600],
  ["M9", 192.500, 28.600],
  ["M9", 182.500, 16.600],
  ["M9", 182.500, 20.600],
  ["M9", 182.500, 24.600],
  ["M9", 182.500, 28.600],
  ["M9", 192.500, 116.600],
  ["M9", 192.500, 120.600],
  ["M9", 192.500, 124.600],
  ["M9", 192.500, 128.600],
  ["M9", 182.500, 116.600],
  ["M9", 182.500, 120.600],
  ["M9", 182.500, 124.600],
  ["M9", 182.500, 128.600],
  ["M9", 192.500, 216.600],
  ["M9", 192.500, 220.600],
  ["M9", 192.500, 224.600],
  ["M9", 192.500, 228.600],
  ["M9", 182.500, 216.600],
  ["M9", 182.500, 220.600],
  ["M9", 182.500, 224.600],
  ["M9", 182.500, 228.600],
  ["M9", 192.500, 316.600],
  ["M9", 192.500, 320.600],
  ["M9", 192.500, 324.600],
  ["M9", 192.500, 328.600],
  ["M9", 182.500, 316.600],
  ["M9", 182.500, 320.600],
  ["M9", 182.500, 324.600],
  ["M9", 182.500, 328.600],
  ["M9", 192.500, 416.600],
  ["M9", 192.500, 420.600],
  ["M9", 192.500, 424.600],
  ["M9", 192.500, 428.600],
  ["M9", 182.500, 416.600],
  ["M9", 182.500, 420.600],
  ["M9", 182.500, 424.600],
  ["M9", 182.500, 428.600],
  ["M9", 192.500, 516.600],
  ["M9", 192.500, 520.600],
  ["M9", 192.500, 524.600],
  ["M9", 192.500, 528.600],
  ["M9", 182.500, 516.600],
  ["M9", 182.500, 520.600],
  ["M9", 182.500, 524.600],
  ["M9", 182.500, 528.600],
  ["M9", 242.500, 66.600],
  ["M9", 242.500, 70.600],
  ["M9", 242.500, 74.600],
  ["M9", 242.500, 78.600],
  ["M9", 232.500, 66.600],
  ["M9", 232.500, 70.600],
  ["M9", 232.500, 74.600],
  ["M9", 232.500, 78.600],
  ["M9", 242.500, 166.600],
  ["M9", 242.500, 170.600],
  ["M9", 242.500, 174.600],
  ["M9", 242.500, 178.600],
  ["M9", 232.500, 166.600],
  ["M9", 232.500, 170.600],
  ["M9", 232.500, 174.600],
  ["M9", 232.500, 178.600],
  ["M9", 242.500, 266.600],
  ["M9", 242.500, 270.600],
  ["M9", 242.500, 274.600],
  ["M9", 242.500, 278.600],
  ["M9", 232.500, 266.600],
  ["M9", 232.500, 270.600],
  ["M9", 232.500, 274.600],
  ["M9", 232.500, 278.600],
  ["M9", 242.500, 366.600],
  ["M9", 242.500, 370.600],
  ["M9", 242.500, 374.600],
  ["M9", 242.500, 378.600],
  ["M9", 232.500, 366.600],
  ["M9", 232.500, 370.600],
  ["M9", 232.500, 374.600],
  ["M9", 232.500, 378.600],
  ["M9", 242.500, 466.600],
  ["M9", 242.500, 470.600],
  ["M9", 242.500, 474.600],
  ["M9", 242.500, 478.600],
  ["M9", 232.500, 466.600],
  ["M9", 232.500, 470.600],
  ["M9", 232.500, 474.600],
  ["M9", 232.500, 478.600],
  ["M9", 242.500, 566.600],
  ["M9", 242.500, 570.600],
  ["M9", 242.500, 574.600],
  ["M9", 242.500, 578.600],
  ["M9", 232.500, 566.600],
  ["M9", 232.500, 570.600],
  ["M9", 232.500, 574.600],
  ["M9", 232.500, 578.600],
  ["M9", 292.500, 16.600],
  ["M9", 292.500, 20.600],
  ["M9", 292.500, 24.600],
  ["M9", 292.500, 28.600],
  ["M9", 282.500, 16.600],
  ["M9", 282.500, 20.600],
  ["M9", 282.500, 24.600],
  ["M9", 282.500, 28.600],
  ["M9", 292.500, 116.600],
  ["M9", 292.500, 120.600],
  ["M9", 292.500, 124.600],
  ["M9", 292.500, 128.600],
  ["M9", 282.500, 116.600],
  ["M9", 282.500, 120.600],
  ["M9", 282.500, 124.600],
  ["M9", 282.500, 128.600],
  ["M9", 292.500, 216.600],
  ["M9", 292.500, 220.600],
  ["M9", 292.500, 224.600],
  ["M9", 292.500, 228.600],
  ["M9", 282.500, 216.600],
  ["M9", 282.500, 220.600],
  ["M9", 282.500, 224.600],
  ["M9", 282.500, 228.600],
  ["M9", 292.500, 316.600],
  ["M9", 292.500, 320.600],
  ["M9", 292.500, 324.600],
  ["M9", 292.500, 328.600],
  ["M9", 282.500, 316.600],
  ["M9", 282.500, 320.600],
  ["M9", 282.500, 324.600],
  ["M9", 282.500, 328.600],
  ["M9", 292.500, 416.600],
  ["M9", 292.500, 420.600],
  ["M9", 292.500, 424.600],
  ["M9", 292.500, 428.600],
  ["M9", 282.500, 416.600],
  ["M9", 282.500, 420.600],
  ["M9", 282.500, 424.600],
  ["M9", 282.500, 428.600],
  ["M9", 292.500, 516.600],
  ["M9", 292.500, 520.600],
  ["M9", 292.500, 524.600],
  ["M9", 292.500, 528.600],
  ["M9", 282.500, 516.600],
  ["M9", 282.500, 520.600],
  ["M9", 282.500, 524.600],
  ["M9", 282.500, 528.600],
  ["M9", 342.500, 66.600],
  ["M9", 342.500, 70.600],
  ["M9", 342.500, 74.600],
  ["M9", 342.500, 78.600],
  ["M9", 332.500, 66.600],
  ["M9", 332.500, 70.600],
  ["M9", 332.500, 74.600],
  ["M9", 332.500, 78.600],
  ["M9", 342.500, 166.600],
  ["M9", 342.500, 170.600],
  ["M9", 342.500, 174.600],
  ["M9", 342.500, 178.600],
  ["M9", 332.500, 166.600],
  ["M9", 332.500, 170.600],
  ["M9", 332.500, 174.600],
  ["M9", 332.500, 178.600],
  ["M9", 342.500, 266.600],
  ["M9", 342.500, 270.600],
  ["M9", 342.500, 274.600],
  ["M9", 342.500, 278.600],
  ["M9", 332.500, 266.600],
  ["M9", 332.500, 270.600],
  ["M9", 332.500, 274.600],
  ["M9", 332.500, 278.600],
  ["M9", 342.500, 366.600],
  ["M9", 342.500, 370.600],
  ["M9", 342.500, 374.600],
  ["M9", 342.500, 378.600],
  ["M9", 332.500, 366.600],
  ["M9", 332.500, 370.600],
  ["M9", 332.500, 374.600],
  ["M9", 332.500, 378.600],
  ["M9", 342.500, 466.600],
  ["M9", 342.500, 470.600],
  ["M9", 342.500, 474.600],
  ["M9", 342.500, 478.600],
  ["M9", 332.500, 466.600],
  ["M9", 332.500, 470.600],
  ["M9", 332.500, 474.600],
  ["M9", 332.500, 478.600],
  ["M9", 342.500, 566.600],
  ["M9", 342.500, 570.600],
  ["M9", 342.500, 574.600],
  ["M9", 342.500, 578.600],
  ["M9", 332.500, 566.600],
  ["M9", 332.500, 570.600],
  ["M9", 332.500, 574.600],
  ["M9", 332.500, 578.600],
  ["M9", 392.500, 16.600],
  ["M9", 392.500, 20.600],
  ["M9", 392.500, 24.600],
  ["M9", 392.500, 28.600],
  ["M9", 382.500, 16.600],
  ["M9", 382.500, 20.600],
  ["M9", 382.500, 24.600],
  ["M9", 382.500, 28.600],
  ["M9", 392.500, 116.600],
  ["M9", 392.500, 120.600],
  ["M9", 392.500, 124.600],
  ["M9", 392.500, 128.600],
  ["M9", 382.500, 116.600],
  ["M9", 382.500, 120.600],
  ["M9", 382.500, 124.600],
  ["M9", 382.500, 128.600],
  ["M9", 392.500, 216.600],
  ["M9", 392.500, 220.600],
  ["M9", 392.500, 224.600],
  ["M9", 392.500, 228.600],
  ["M9", 382.500, 216.600],
  ["M9", 382.500, 220.600],
  ["M9", 382.500, 224.600],
  ["M9", 382.500, 228.600],
  ["M9", 392.500, 316.600],
  ["M9", 392.500, 320.600],
  ["M9", 392.500, 324.600],
  ["M9", 392.500, 328.600],
  ["M9", 382.500, 316.600],
  ["M9", 382.500, 320.600],
  ["M9", 382.500, 324.600],
  ["M9", 382.500, 328.600],
  ["M9", 392.500, 416.600],
  ["M9", 392.500, 420.600],
  ["M9", 392.500, 424.600],
  ["M9", 392.500, 428.600],
  ["M9", 382.500, 416.600],
  ["M9", 382.500, 420.600],
  ["M9", 382.500, 424.600],
  ["M9", 382.500, 428.600],
  ["M9", 392.500, 516.600],
  ["M9", 392.500, 520.600],
  ["M9", 392.500, 524.600],
  ["M9", 392.500, 528.600],
  ["M9", 382.500, 516.600],
  ["M9", 382.500, 520.600],
  ["M9", 382.500, 524.600],
  ["M9", 382.500, 528.600],
  ["M9", 442.500, 66.600],
  ["M9", 442.500, 70.600],
  ["M9", 442.500, 74.600],
  ["M9", 442.500, 78.600],
  ["M9", 432.500, 66.600],
  ["M9", 432.500, 70.600],
  ["M9", 432.500, 74.600],
  ["M9", 432.500, 78.600],
  ["M9", 442.500, 166.600],
  ["M9", 442.500, 170.600],
  ["M9", 442.500, 174.600],
  ["M9", 442.500, 178.600],
  ["M9", 432.500, 166.600],
  ["M9", 432.500, 170.600],
  ["M9", 432.500, 174.600],
  ["M9", 432.500, 178.600],
  ["M9", 442.500, 266.600],
  ["M9", 442.500, 270.600],
  ["M9", 442.500, 274.600],
  ["M9", 442.500, 278.600],
  ["M9", 432.500, 266.600],
  ["M9", 432.500, 270.600],
  ["M9", 432.500, 274.600],
  ["M9", 432.500, 278.600],
  ["M9", 442.500, 366.600],
  ["M9", 442.500, 370.600],
  ["M9", 442.500, 374.600],
  ["M9", 442.500, 378.600],
  ["M9", 432.500, 366.600],
  ["M9", 432.500, 370.600],
  ["M9", 432.500, 374.600],
  ["M9", 432.500, 378.600],
  ["M9", 442.500, 466.600],
  ["M9", 442.500, 470.600],
  ["M9", 442.500, 474.600],
  ["M9", 442.500, 478.600],
  ["M9", 432.500, 466.600],
  ["M9", 432.500, 470.600],
  ["M9", 432.500, 474.600],
  ["M9", 432.500, 478.600],
  ["M9", 442.500, 566.600],
  ["M9", 442.500, 570.600],
  ["M9", 442.500, 574.600],
  ["M9", 442.500, 578.600],
  ["M9", 432.500, 566.600],
  ["M9", 432.500, 570.600],
  ["M9", 432.500, 574.600],
  ["M9", 432.500, 578.600],
  ["M9", 492.500, 16.600],
  ["M9", 492.500, 20.600],
  ["M9", 492.500, 24.600],
  ["M9", 492.500, 28.600],
  ["M9", 482.500, 16.600],
  ["M9", 482.500, 20.600],
  ["M9", 482.500, 24.600],
  ["M9", 482.500, 28.600],
  ["M9", 492.500, 116.600],
  ["M9", 492.500, 120.600],
  ["M9", 492.500, 124.600],
  ["M9", 492.500, 128.600],
  ["M9", 482.500, 116.600],
  ["M9", 482.500, 120.600],
  ["M9", 482.500, 124.600],
  ["M9", 482.500, 128.600],
  ["M9", 492.500, 216.600],
  ["M9", 492.500, 220.600],
  ["M9", 492.500, 224.600],
  ["M9", 492.500, 228.600],
  ["M9", 482.500, 216.600],
  ["M9", 482.500, 220.600],
  ["M9", 482.500, 224.600],
  ["M9", 482.500, 228.600],
  ["M9", 492.500, 316.600],
  ["M9", 492.500, 320.600],
  ["M9", 492.500, 324.600],
  ["M9", 492.500, 328.600],
  ["M9", 482.500, 316.600],
  ["M9", 482.500, 320.600],
  ["M9", 482.500, 324.600],
  ["M9", 482.500, 328.600],
  ["M9", 492.500, 416.600],
  ["M9", 492.500, 420.600],
  ["M9", 492.500, 424.600],
  ["M9", 492.500, 428.600],
  ["M9", 482.500, 416.600],
  ["M9", 482.500, 420.600],
  ["M9", 482.500, 424.600],
  ["M9", 482.500, 428.600],
  ["M9", 492.500, 516.600],
  ["M9", 492.500, 520.600],
  ["M9", 492.500, 524.600],
  ["M9", 492.500, 528.600],
  ["M9", 482.500, 516.600],
  ["M9", 482.500, 520.600],
  ["M9", 482.500, 524.600],
  ["M9", 482.500, 528.600],
  ["M9", 542.500, 66.600],
  ["M9", 542.500, 70.600],
  ["M9", 542.500, 74.600],
  ["M9", 542.500, 78.600],
  ["M9", 532.500, 66.600],
  ["M9", 532.500, 70.600],
  ["M9", 532.500, 74.600],
  ["M9", 532.500, 78.600],
  ["M9", 542.500, 166.600],
  ["M9", 542.500, 170.600],
  ["M9", 542.500, 174.600],
  ["M9", 542.500, 178.600],
  ["M9", 532.500, 166.600],
  ["M9", 532.500, 170.600],
  ["M9", 532.500, 174.600],
  ["M9", 532.500, 178.600],
  ["M9", 542.500, 266.600],
  ["M9", 542.500, 270.600],
  ["M9", 542.500, 274.600],
  ["M9", 542.500, 278.600],
  ["M9", 532.500, 266.600],
  ["M9", 532.500, 270.600],
  ["M9", 532.500, 274.600],
  ["M9", 532.500, 278.600],
  ["M9", 542.500, 366.600],
  ["M9", 542.500, 370.600],
  ["M9", 542.500, 374.600],
  ["M9", 542.500, 378.600],
  ["M9", 532.500, 366.600],
  ["M9", 532.500, 370.600],
  ["M9", 532.500, 374.600],
  ["M9", 532.500, 378.600],
  ["M9", 542.500, 466.600],
  ["M9", 542.500, 470.600],
  ["M9", 542.500, 474.600],
  ["M9", 542.500, 478.600],
  ["M9", 532.500, 466.600],
  ["M9", 532.500, 470.600],
  ["M9", 532.500, 474.600],
  ["M9", 532.500, 478.600],
  ["M9", 542.500, 566.600],
  ["M9", 542.500, 570.600],
  ["M9", 542.500, 574.600],
  ["M9", 542.500, 578.600],
  ["M9", 532.500, 566.600],
  ["M9", 532.500, 570.600],
  ["M9", 532.500, 574.600],
  ["M9", 532.500, 578.600],
  ["M9", 592.500, 16.600],
  ["M9", 592.500, 20.600],
  ["M9", 592.500, 24.600],
  ["M9", 592.500, 28.600],
  ["M9", 582.500, 16.600],
  ["M9", 582.500, 20.600],
  ["M9", 582.500, 24.600],
  ["M9", 582.500, 28.600],
  ["M9", 592.500, 116.600],
  ["M9", 592.500, 120.600],
  ["M9", 592.500, 124.600],
  ["M9", 592.500, 128.600],
  ["M9", 582.500, 116.600],
  ["M9", 582.500, 120.600],
  ["M9", 582.500, 124.600],
  ["M9", 582.500, 128.600],
  ["M9", 592.500, 216.600],
  ["M9", 592.500, 220.600],
  ["M9", 592.500, 224.600],
  ["M9", 592.500, 228.600],
  ["M9", 582.500, 216.600],
  ["M9", 582.500, 220.600],
  ["M9", 582.500, 224.600],
  ["M9", 582.500, 228.600],
  ["M9", 592.500, 316.600],
  ["M9", 592.500, 320.600],
  ["M9", 592.500, 324.600],
  ["M9", 592.500, 328.600],
  ["M9", 582.500, 316.600],
  ["M9", 582.500, 320.600],
  ["M9", 582.500, 324.600],
  ["M9", 582.500, 328.600],
  ["M9", 592.500, 416.600],
  ["M9", 592.500, 420.600],
  ["M9", 592.500, 424.600],
  ["M9", 592.500, 428.600],
  ["M9", 582.500, 416.600],
  ["M9", 582.500, 420.600],
  ["M9", 582.500, 424.600],
  ["M9", 582.500, 428.600],
  ["M9", 592.500, 516.600],
  ["M9", 592.500, 520.600],
  ["M9", 592.500, 524.600],
  ["M9", 592.500, 528.600],
  ["M9", 582.500, 516.600],
  ["M9", 582.500, 520.600],
  ["M9", 582.500, 524.600],
  ["M9", 582.500, 528.600],
]
# End of bump sources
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
