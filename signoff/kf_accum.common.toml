# Port budgets of the partition: the top's registers stand one hop away
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bc_*", "peak_*", "cfg_*", "accum_*"]
modes = ["func"]
input_ns = [0.0, 0.175]
output_ns = [0.0, 0.175]

[[timing.port]]
name = ["rst"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.277]
output_ns = [0.0, 0.277]

[[timing.port]]
name = ["part_id*"]
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[mode]]
name = "func"
sdc = ["constraints/kf_accum.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_accum.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
