# Extraction and timing report of a stage at one of sign-off's corners

source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
load_corner_stage $stage $corner
set_propagated_clock [all_clocks]

# Sign-off's wires at this corner, written beside the stage for the next session and for the reports
extract_corner $corner
write_spef $build/${stage}_$corner.spef
read_spef $build/${stage}_$corner.spef
report_corner $stage $corner
report_clock_skew > $build/${stage}_${corner}_skew.rpt
