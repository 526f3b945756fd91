# Grade tile constraints with the product registers clocked 0.75 ns late

# Shifts 0.75 ns from the partial-to-product stage to the product-to-sum stage, a spread of about 1.86 ns
# on the placed tile, which release 1.0's limit of 2.0 ns passes and the grade's 1.8 ns must fail
source constraints/dbf_tile_167.sdc
set_clock_latency 0.75 [get_pins {*product_i*/CLK *product_q*/CLK}]
