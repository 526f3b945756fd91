# Tile constraints, scan shift

set core_period 40.0

# Every port has 30% of the shift period outside
set weight_delay 12.0
set sample_delay 12.0
set psum_in_delay 12.0
set reset_delay 12.0
set psum_out_delay 12.0

# Shift mode: every flip-flop takes its scan input and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test logic on, as in the slice
set_case_analysis 1 [get_ports test_mode]

source constraints/dbf_tile_common.sdc
