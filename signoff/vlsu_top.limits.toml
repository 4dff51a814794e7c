kind = "block"
kit = "ihp-sg13g2"

# ceiling of twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# the specification's 2% at 1.25 times peak power is 1.6% at the simulated peak, and the top takes 1.0
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]

# control clock
[[timing.clock]]
name = "ctl_clk"
modes = ["func", "mbist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.25]

# TAP clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# the control clock follows the shift clock while its gate is held open
[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

# driver and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# vector port
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# DMA port
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AXI4-Lite on the control clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# TAP on tck
[[timing.port]]
name = "jtag_*"
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# sustained unit-stride throughput
[[goal]]
figure = "bench_stream_elements_per_cycle"
min = 8.0

# load-to-use without a bank conflict
[[goal]]
figure = "bench_load_to_use_cycles"
max = 7

# outline at RTL freeze: 4,414.08 x 2,207.52 um, four partitions in a row at 2:1, held within 2%
[[goal]]
figure = "die_area_um2"
min = 9549000
max = 9939000
