# Hold repair at one corner

source flow/common.tcl
source flow/corners.tcl

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
load_corner_stage $stage $corner
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Repair on the wires that the stage has, and update the global routes of what moved
if {$::env(FLOW_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
    global_route -start_incremental
} else {
    estimate_parasitics -placement
}
report_corner ${stage}_before_hold $corner
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {$::env(FLOW_WIRES) eq "global_routing"} {
    global_route -end_incremental
}
check_placement -verbose

estimate_parasitics -$::env(FLOW_WIRES)
report_corner $::env(FLOW_OUTPUT) $corner

save_stage $::env(FLOW_OUTPUT)
