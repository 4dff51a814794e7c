kind = "block"
kit = "ihp-sg13g2"

# ceiling of twice the planned 16,000 cells, because synthesis settings alone move the count by half
cells = 32000

[limits]
# the specification's 2% at 1.25 times peak power is 1.6% at the simulated peak, and the partition takes 0.6
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 1,070.88 x 1,353.24 um, sized for 52% utilization at about 1.3:1, held within 2%
[[goal]]
figure = "die_area_um2"
min = 1420000
max = 1478000
