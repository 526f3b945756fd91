# Timing report at one corner

source flow/common.tcl
source flow/corners.tcl

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
load_corner_stage $stage $corner
set_propagated_clock [all_clocks]

# Take the wires from the stage's estimate or from its extraction
if {$::env(FLOW_WIRES) eq "extraction"} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -$::env(FLOW_WIRES)
}
report_corner $stage $corner
report_clock_skew > $build/${stage}_${corner}_skew.rpt
