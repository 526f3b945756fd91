# Tile constraints, scan shift, 166.7 MHz grade

# Scan shift runs at 25 MHz in every release
source constraints/dbf_tile_shift.sdc
