# Tile constraints for the layout flow

# Leave scan_en and test_mode free, so that shift paths get repaired too
set core_period 6.666

source constraints/dbf_tile_common.sdc
