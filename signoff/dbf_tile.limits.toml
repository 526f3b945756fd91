# Beamformer tile: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 24,000 cells
cells = 48000

[limits]
# Share of the 3% static drop left inside a tile
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]
