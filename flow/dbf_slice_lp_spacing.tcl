# Slice layout settings, trial of the weight words at double spacing

source flow/dbf_slice_lp.tcl

# The top's long nets take 14% of its power in sustained operation (run 26), and almost half of their capacitance
# is to their neighbours. The weight words from the SRAMs to the tiles, with new data in every cycle, are rerouted
# at twice the layers' spacing.
set long_net_pins {weight_data*}
set long_net_length 150.0
set long_net_spacing *2
