# Detailed route

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage 6_groute $setup_corner
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Route only a design whose global routes nearly meet setup; hold at the fast corner was reported with them
estimate_parasitics -global_routing
report_corner 7_route_start $setup_corner
if {[sta::worst_slack -max] < $route_least_slack} {
    error "flow: global routes miss setup by more than [expr {-$route_least_slack}] ns"
}

# Route, stop on any violation the router leaves, and time the extracted wires
proc route_and_extract {name} {
    detailed_route -output_drc $::build/${name}_drc.rpt -bottom_routing_layer $::bottom_routing_layer \
        -top_routing_layer $::top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    puts "flow: $name router DRC count $violations"
    if {$violations} {
        error "flow: the router left $violations violations, listed in $::build/${name}_drc.rpt"
    }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build/7_route.spef
    read_spef $::build/7_route.spef
    report_corner $name $::setup_corner
}

set_routing_layers -signal $signal_layers -clock $signal_layers
route_and_extract 7_route_first

# Repair slew and setup on the extracted wires, where they cost more than the estimate did, and route what
# changed. Stop once a round gains nothing.
proc route_misses {} {
    return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::max_slew_violation_count]]
}
for {set round 1} {$round <= $route_repair_rounds
        && ([sta::worst_slack -max] < $route_setup_margin || [sta::max_slew_violation_count])} {incr round} {
    lassign [route_misses] worst_before total_before slews_before
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    detailed_placement
    global_route -end_incremental
    route_and_extract 7_route_repair_$round
    lassign [route_misses] worst total slews
    if {$worst <= $worst_before && $total <= $total_before && $slews >= $slews_before} {
        break
    }
}
puts "flow: [check_antennas -report_file $build/7_route_antennas.rpt] antenna violations"

save_stage 7_route
