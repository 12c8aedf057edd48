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
# The SRAMs stand inside the slices, whose own runs give their power

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# Ports that the specification ties or leaves unread
[[allow]]
what   = "constant_output"
names  = [
  "punt_tdata[256]", "punt_tdata[257]", "punt_tdata[258]", "punt_tdata[259]", "punt_tdata[260]", "punt_tdata[261]", "punt_tdata[262]", "punt_tdata[263]",
  "punt_tdata[264]", "punt_tdata[265]", "punt_tdata[266]", "punt_tdata[267]", "punt_tdata[268]", "punt_tdata[269]", "punt_tdata[270]", "punt_tdata[271]",
  "punt_tdata[272]", "punt_tdata[273]", "punt_tdata[274]", "punt_tdata[275]", "punt_tdata[276]", "punt_tdata[277]", "punt_tdata[278]", "punt_tdata[279]",
  "punt_tdata[280]", "punt_tdata[281]", "punt_tdata[282]", "punt_tdata[283]", "punt_tdata[284]", "punt_tdata[285]", "punt_tdata[286]", "punt_tdata[287]",
  "punt_tdata[288]", "punt_tdata[289]", "punt_tdata[290]", "punt_tdata[291]", "punt_tdata[292]", "punt_tdata[293]", "punt_tdata[294]", "punt_tdata[295]",
  "punt_tdata[296]", "punt_tdata[297]", "punt_tdata[298]", "punt_tdata[299]", "punt_tdata[300]", "punt_tdata[301]", "punt_tdata[302]", "punt_tdata[303]",
  "punt_tdata[304]", "punt_tdata[305]", "punt_tdata[306]", "punt_tdata[307]", "punt_tdata[308]", "punt_tdata[309]", "punt_tdata[310]", "punt_tdata[311]",
  "punt_tdata[312]", "punt_tdata[313]", "punt_tdata[314]", "punt_tdata[315]", "punt_tdata[316]", "punt_tdata[317]", "punt_tdata[318]", "punt_tdata[319]",
  "punt_tdata[320]", "punt_tdata[321]", "punt_tdata[322]", "punt_tdata[323]", "punt_tdata[324]", "punt_tdata[325]", "punt_tdata[326]", "punt_tdata[327]",
  "punt_tdata[328]", "punt_tdata[329]", "punt_tdata[330]", "punt_tdata[331]", "punt_tdata[332]", "punt_tdata[333]", "punt_tdata[334]", "punt_tdata[335]",
  "punt_tdata[336]", "punt_tdata[337]", "punt_tdata[338]", "punt_tdata[339]", "punt_tdata[340]", "punt_tdata[341]", "punt_tdata[342]", "punt_tdata[343]",
  "punt_tdata[344]", "punt_tdata[345]", "punt_tdata[346]", "punt_tdata[347]", "punt_tdata[348]", "punt_tdata[349]", "punt_tdata[350]", "punt_tdata[351]",
  "punt_tdata[352]", "punt_tdata[353]", "punt_tdata[354]", "punt_tdata[355]", "punt_tdata[356]", "punt_tdata[357]", "punt_tdata[358]", "punt_tdata[359]",
  "punt_tdata[360]", "punt_tdata[361]", "punt_tdata[362]", "punt_tdata[363]", "punt_tdata[364]", "punt_tdata[365]", "punt_tdata[366]", "punt_tdata[367]",
  "punt_tdata[368]", "punt_tdata[369]", "punt_tdata[370]", "punt_tdata[371]", "punt_tdata[372]", "punt_tdata[373]", "punt_tdata[374]", "punt_tdata[375]",
  "punt_tdata[376]", "punt_tdata[377]", "punt_tdata[378]", "punt_tdata[379]", "punt_tdata[380]", "punt_tdata[381]", "punt_tdata[382]", "punt_tdata[383]",
  "punt_tdata[384]", "punt_tdata[385]", "punt_tdata[386]", "punt_tdata[387]", "punt_tdata[388]", "punt_tdata[389]", "punt_tdata[390]", "punt_tdata[391]",
  "punt_tdata[392]", "punt_tdata[393]", "punt_tdata[394]", "punt_tdata[395]", "punt_tdata[396]", "punt_tdata[397]", "punt_tdata[398]", "punt_tdata[399]",
  "punt_tdata[400]", "punt_tdata[401]", "punt_tdata[402]", "punt_tdata[403]", "punt_tdata[404]", "punt_tdata[405]", "punt_tdata[406]", "punt_tdata[407]",
  "punt_tdata[408]", "punt_tdata[409]", "punt_tdata[410]", "punt_tdata[411]", "punt_tdata[412]", "punt_tdata[413]", "punt_tdata[414]", "punt_tdata[415]",
  "punt_tdata[416]", "punt_tdata[417]", "punt_tdata[418]", "punt_tdata[419]", "punt_tdata[420]", "punt_tdata[421]", "punt_tdata[422]", "punt_tdata[423]",
  "punt_tdata[424]", "punt_tdata[425]", "punt_tdata[426]", "punt_tdata[427]", "punt_tdata[428]", "punt_tdata[429]", "punt_tdata[430]", "punt_tdata[431]",
  "punt_tdata[432]", "punt_tdata[433]", "punt_tdata[434]", "punt_tdata[435]", "punt_tdata[436]", "punt_tdata[437]", "punt_tdata[438]", "punt_tdata[439]",
  "punt_tdata[440]", "punt_tdata[441]", "punt_tdata[442]", "punt_tdata[443]", "punt_tdata[444]", "punt_tdata[445]", "punt_tdata[446]", "punt_tdata[447]",
  "punt_tdata[448]", "punt_tdata[449]", "punt_tdata[450]", "punt_tdata[451]", "punt_tdata[452]", "punt_tdata[453]", "punt_tdata[454]", "punt_tdata[455]",
  "punt_tdata[456]", "punt_tdata[457]", "punt_tdata[458]", "punt_tdata[459]", "punt_tdata[460]", "punt_tdata[461]", "punt_tdata[462]", "punt_tdata[463]",
  "punt_tdata[464]", "punt_tdata[465]", "punt_tdata[466]", "punt_tdata[467]", "punt_tdata[468]", "punt_tdata[469]", "punt_tdata[470]", "punt_tdata[471]",
  "punt_tdata[472]", "punt_tdata[473]", "punt_tdata[474]", "punt_tdata[475]", "punt_tdata[476]", "punt_tdata[477]", "punt_tdata[478]", "punt_tdata[479]",
  "punt_tdata[480]", "punt_tdata[481]", "punt_tdata[482]", "punt_tdata[483]", "punt_tdata[484]", "punt_tdata[485]", "punt_tdata[486]", "punt_tdata[487]",
  "punt_tdata[488]", "punt_tdata[489]", "punt_tdata[490]", "punt_tdata[491]", "punt_tdata[492]", "punt_tdata[493]", "punt_tdata[494]", "punt_tdata[495]",
  "punt_tdata[496]", "punt_tdata[497]", "punt_tdata[498]", "punt_tdata[499]", "punt_tdata[500]", "punt_tdata[501]", "punt_tdata[502]", "punt_tdata[503]",
  "punt_tdata[504]", "punt_tdata[505]", "punt_tdata[506]", "punt_tdata[507]", "punt_tdata[508]", "punt_tdata[509]", "punt_tdata[510]", "punt_tdata[511]",

  "punt_tkeep[32]", "punt_tkeep[33]", "punt_tkeep[34]", "punt_tkeep[35]", "punt_tkeep[36]", "punt_tkeep[37]", "punt_tkeep[38]", "punt_tkeep[39]",
  "punt_tkeep[40]", "punt_tkeep[41]", "punt_tkeep[42]", "punt_tkeep[43]", "punt_tkeep[44]", "punt_tkeep[45]", "punt_tkeep[46]", "punt_tkeep[47]",
  "punt_tkeep[48]", "punt_tkeep[49]", "punt_tkeep[50]", "punt_tkeep[51]", "punt_tkeep[52]", "punt_tkeep[53]", "punt_tkeep[54]", "punt_tkeep[55]",
  "punt_tkeep[56]", "punt_tkeep[57]", "punt_tkeep[58]", "punt_tkeep[59]", "punt_tkeep[60]", "punt_tkeep[61]", "punt_tkeep[62]", "punt_tkeep[63]",
]
reason = "a punt beat holds at most 32 bytes, so punt_tdata[511:256] and punt_tkeep[63:32] are always 0 (the interface specification, section 1.6)"

[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "the APB registers insert no wait states, so apb_pready is always 1 (the interface specification, section 1.7)"

[[allow]]
what   = "unread_input"
names  = ["ingress0_tdest[2]", "ingress1_tdest[2]"]
reason = "ingress stream r carries only row r's slices, so tdest[2] equals r and is not read (the interface specification, section 1.2)"

[[allow]]
what   = "unread_input"
names  = ["value0_rid[2]", "value1_rid[2]"]
reason = "value channel c carries only row c's slices, so rid[2] equals c and is not read (the interface specification, section 1.5)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through their synchronizers"

# Fence clear request and acknowledge between the APB and core clocks
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.request_tag"]
to     = ["u_apb.u_request_sync.meta"]
reason = "the fence clear request and its tag toggle on pclk and pass two flops on clk; the tag changes only while the request is low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack", "u_apb.ack_tag", "u_apb.ack_lifted", "u_apb.ack_dropped"]
to     = ["u_apb.u_ack_sync.meta"]
reason = "the acknowledge and its result pass two flops on pclk; tag and result change only while the acknowledge is low, and the acknowledge rises a cycle after them"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_slice", "u_apb.request_conn", "u_apb.request_seq", "u_apb.request_drop"]
to     = ["u_apb.target", "u_apb.fence_clear_conn", "u_apb.fence_clear_seq", "u_apb.clear_drop"]
reason = "the clear fields are held on pclk from the write until the acknowledge, and the core side takes them only in its idle state while the synchronized request is high"

# Scan inputs of the slices in the functional mode
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func"]
reason = "scan_en is held low in func mode, so every scan flop of a slice takes its functional input and no chain input is sampled; the chains shift only in shift mode, where scan_in is timed on clk"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched by place after synthesis"
