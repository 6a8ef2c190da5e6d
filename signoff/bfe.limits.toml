# The core's top-level limits, from the specification.

kind = "block"
kit = "asap7"

# Ceiling: twice the top's own planned 35,000 cells, the tiles aside.
cells = 70000

[limits]
# The 3% static drop at 1.25 times the measured power leaves 2.4% at that power, split 0.5% to the tile and 1.9% to the top.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Ingress lanes and requests
[[timing.port]]
name = ["ing_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.305]

# Egress credits take the ingress budget
[[timing.port]]
name = ["egr_credit*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.305]

# Grants and lane credits to the ingress block
[[timing.port]]
name = ["gnt_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.340]

# Egress streams
[[timing.port]]
name = ["egr_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.270]

# Register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in shift mode, scan ports among them, is driven and strobed by the tester at the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained uniform workload: the worst egress port's words per 1000 cycles
[[goal]]
figure = "bench_egress_permille"
min = 990
