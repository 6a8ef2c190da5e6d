include = "signoff/plane.limits.toml"
design = "designs/plane.json"

[files]
synth = "build/plane/1_synth.v"
def = "build/plane/final.def"
gds = "build/plane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plane/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# Port budgets of the tile: a lane crosses up to 650 um of the top in its cycle,
# so the top takes 450 ps of it and the tile keeps the rest for its port registers
[[timing.port]]
name = ["lane_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["lane_out*", "lane_credit*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.45]

# Reset pipeline, strap and scan come from registers beside the tile
[[timing.port]]
name = ["rst_n", "plane_id*", "scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.30]

# Shift: the tester's 40% of the period, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take its group's scan enable as test enable, so test_mode has no load inside the tile; the port stays so that every tile has the ports of the plan"

# Power and IR at full load: every input saturated with uniform destinations
[power]
workload = "test=saturation,sender=ideal,seed=41,plane_id=2"
