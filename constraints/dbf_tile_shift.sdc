# Tile constraints, scan shift

set core_period 40.0

# Shift mode: every flip-flop takes its scan input and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test logic on, as in the slice
set_case_analysis 1 [get_ports test_mode]

source constraints/dbf_tile_common.sdc
