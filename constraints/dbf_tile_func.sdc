# Tile constraints, functional mode

set core_period 6.666

# Budgets inside the slice: SRAM pin registers above, capture registers below, the previous tile's output
# register (1.1 ns inside it and 0.1 ns across the channel), and the reset synchronizer
set weight_delay 2.5
set sample_delay 2.0
set psum_in_delay 1.2
set reset_delay 2.5

# The next tile needs the cycle less its 1.2 ns input budget, and 0.1 ns of that budget is the channel. The
# cascade crosses a 20 um channel straight up, each input below its output, so the wire takes a few ps.
set psum_out_delay [expr {$core_period - 1.2 + 0.1}]

# Functional mode: scan shift off, clock gates on their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test logic off, as in the slice
set_case_analysis 0 [get_ports test_mode]

source constraints/dbf_tile_common.sdc
