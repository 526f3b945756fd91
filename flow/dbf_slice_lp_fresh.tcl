# Slice layout settings, trial of a fresh top for release 1.3

source flow/dbf_slice_lp.tcl
