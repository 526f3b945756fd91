# Slice layout settings, release 1.4: swap cancel on release 1.3's routed slice

# Release 1.3's settings and its spare cells
source flow/dbf_slice_lp.tcl
source $spare_settings

# The ECO's wires stay in the masks that a metal-only change may redraw
set cancel_layers {Metal1 Via1 Metal2 Via2 Metal3}
set cancel_route_bottom Metal2
set cancel_route_top Metal3

# Estimated wire of the new connections before routing, on Metal3 (the platform's wire values), for the mapping
set cancel_wire_layer Metal3
