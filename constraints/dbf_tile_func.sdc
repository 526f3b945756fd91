# Tile constraints, functional mode

set core_period 6.666

# Functional mode: scan shift off, clock gates on their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test logic off, as in the slice
set_case_analysis 0 [get_ports test_mode]

source constraints/dbf_tile_common.sdc
