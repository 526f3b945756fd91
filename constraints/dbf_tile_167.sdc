# Tile constraints for the layout flow, 166.7 MHz grade

# Leave scan_en and test_mode free, so that shift paths get repaired too
set core_period 6.0

# Budgets inside the slice: SRAM pin registers above, capture registers below, the previous tile's output
# register and the reset synchronizer
set weight_delay 2.5
set sample_delay 2.0
set reset_delay 2.5

# The cascade charges the setup uncertainty once. The previous tile delivers 0.9 ns after its clock, with the
# uncertainty inside its own output check, and the channel takes 0.1 ns, so the input budget is 1.0 ns.
set psum_in_delay 1.0
set psum_out_delay [expr {$core_period - 0.9 - 0.2}]

source constraints/dbf_tile_common.sdc
