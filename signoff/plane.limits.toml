# The plane tile's limits, from the specification.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 31,000 cells of one tile.
cells = 62000

[limits]
# The 3% static drop at 1.25 times the measured power leaves 2.4% at that power, split 0.5% to the tile and 1.9% to the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]
