# Slice layout settings, trial of a fresh top at 6.0 ns

source flow/dbf_slice_167.tcl
