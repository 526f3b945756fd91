# Beamformer tile, low-power build at 150 MHz: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 11,512 cells of the first synthesis, which replaced the estimate of 24,000
cells = 23000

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

# Outline of release 1.0's tile, which the low-power build keeps
[[goal]]
figure = "die_area_um2"
max = 290000
