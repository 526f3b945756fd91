# Beamformer slice top, single-port derivative at 150 MHz: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice the 5,685 cells of the one-lane top's first synthesis
cells = 11400

[limits]
# Share of the 3% static drop left to the top
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Functional port budgets, as delays outside the slice
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["psi_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["pso_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every other port and mode, drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload at one beam a cycle
[[goal]]
figure = "bench_beams_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dropped_vectors"
max = 0

# Cascade latencies
[[goal]]
figure = "bench_psum_latency_cycles"
max = 11

[[goal]]
figure = "bench_vector_latency_cycles"
max = 18

# Outline ceiling: eight single-port SRAMs over a row of four one-lane tiles at 68%, about 1.91 mm2 at 1.55:1, with a twelfth more for the estimates, against the one-lane slice's 2.78 mm2
[[goal]]
figure = "die_area_um2"
max = 2050000
