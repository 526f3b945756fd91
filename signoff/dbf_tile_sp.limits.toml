# Beamformer tile, single-port derivative at 150 MHz: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 5,914 cells of the one-lane tile's first synthesis, whose RTL this tile keeps
cells = 11800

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

# Outline ceiling: the one-lane tile's 149,942 um2 at 68%, with about a sixth more for a near-square outline with pins on four edges
[[goal]]
figure = "die_area_um2"
max = 175000
