include = "signoff/vlsu_top.limits.toml"
design = "design.json"

[files]
synth = "build/vlsu_top/synth.v"
odb = "build/vlsu_top/final.odb"
gds = "build/vlsu_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# where the partition's views are, so that a run can name another set with -D
[vars]
part_views = "build/vlsu_part/views"

# the hardened partition, placed four times
[[macro]]
name = "vlsu_part"
lef = "$part_views/vlsu_part.lef"
gds = "build/vlsu_part/final.gds"
lib = { slow = "$part_views/vlsu_part_slow.lib", typical = "$part_views/vlsu_part_typ.lib", fast = "$part_views/vlsu_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/vlsu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vlsu_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/vlsu_top/mbist.sdc"]

# the chains are stitched in the layout between ports that the RTL declares
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# five taps per rail on the northmost TopMetal2 strap of each net, as pdn.tcl places them
[power]
sources.VDD = [["TopMetal2", 473.37, 2148.9], ["TopMetal2", 1338.21, 2148.9], ["TopMetal2", 2203.05, 2148.9], ["TopMetal2", 3067.88, 2148.9], ["TopMetal2", 3932.72, 2148.9]]
sources.VSS = [["TopMetal2", 467.57, 2168.9], ["TopMetal2", 1336.81, 2168.9], ["TopMetal2", 2206.05, 2168.9], ["TopMetal2", 3075.28, 2168.9], ["TopMetal2", 3944.52, 2168.9]]

# functional ports keep their budgets while the test modes time them
[[timing.port]]
name = "vec_*"
modes = ["shift", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "dma_*"
modes = ["shift", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "axi_*"
modes = ["shift", "mbist"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "jtag_*"
modes = ["shift"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# the project's own budgets, derived in the SDC
[[timing.port]]
name = "trst_n"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "ctl_clk_en"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "ctl_rst_n"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "err_irq"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 8.7]

# the tester takes half the clock period on the scan pins
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# lockup latches where a chain passes from the clk flops to the ctl_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while clk is low, holds each chain's last clk bit for half a shift cycle, so that the ctl_clk flops behind the clock gate cannot take it early"

# code that no input at the ports reaches
[[coverage.exclude]]
module = "vlsu_bist_collar"
text = ["register_compare && mismatch"]
reason = "a collar's compare fails only when its macro returns other data than the march wrote; the macro models are fault-free, the march writes every row before it reads it, and the bench may not reach inside the design to plant a memory fault"

[[coverage.exclude]]
module = "vlsu_mbist"
text = ["default: begin"]
reason = "the state register is reset to STOPPED and every arm assigns one of the six named states, so the two unused codes of its three bits never occur after reset"
