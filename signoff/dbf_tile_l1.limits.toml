# Beamformer tile, one-lane derivative at 150 MHz: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 6,300 cells for one lane (11,512 cells at two lanes, less the 45% that one lane removed in the first trial synthesis)
cells = 12700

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

# Outline ceiling: about 152,000 um2 at 68% for the estimated cells, with a quarter more for the estimate's error, against release 1.0's 290,000
[[goal]]
figure = "die_area_um2"
max = 190000
