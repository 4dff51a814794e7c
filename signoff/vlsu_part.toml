include = "signoff/vlsu_part.limits.toml"
design = "designs/vlsu_part.json"

[files]
synth = "build/vlsu_part/synth.v"
odb = "build/vlsu_part/final.odb"
gds = "build/vlsu_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/vlsu_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vlsu_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/vlsu_part/mbist.sdc"]

# every port is registered inside the partition, and the top takes 70% of the cycle
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
modes = ["func", "mbist"]

# scan shift keeps the same share of its 40 ns period
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]
modes = ["shift"]

# the chains are stitched in the layout between ports that the RTL declares
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# test mode in the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized and opens its clock gates on scan_en, so nothing inside reads test_mode; the port stays in the partition's scan interface beside scan_en"

# code that no input at the ports reaches
[[coverage.exclude]]
module = "vlsu_bist_collar"
text = ["register_compare && mismatch"]
reason = "a collar's compare fails only when its macro returns other data than the march wrote; the macro models are fault-free, the march writes every row before it reads it, and the bench may not reach inside the design to plant a memory fault"
