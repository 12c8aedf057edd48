# Ballast-KVP slice: limits from the specification
kind = "block"
kit = "asap7"
# planned size, corrected from the first synthesis
cells = 80000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline: 1:2 at 54% utilization, 152.064 x 301.86 um
[[goal]]
figure = "die_area_um2"
max = 45910
