# Tile constraints for its timing views, 166.7 MHz grade

# The views leave out port delays, loads, drivers and uncertainty, which the slice gives. A driving cell
# here would be counted into every arc of the views.
create_clock -name core_clk -period 6.0 [get_ports core_clk]

# On-chip variation, so that the setup and hold checks at the pins match flat timing
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Limits at the pins
set_max_fanout 8 [current_design]
set_max_transition 1.263 [current_design]
