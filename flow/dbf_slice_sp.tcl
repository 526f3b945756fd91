# Slice layout settings, release 1.6: spares, ECO and finish on the routed slice

source flow/dbf_slice_sp_base.tcl

# Extraction at sign-off's corners, with the factors of run 27
set extraction_settings flow/lowpower_extraction.tcl

# Spare cells, laid in on the routed database before the ECO
set spare_settings flow/dbf_slice_sp_spares.tcl

# ECO on the extracted wires: setup to +0.05 ns at the slow corner, then hold at the fast one
set eco_setup_margin 0.05
