# Long nets at double spacing

source flow/common.tcl
source flow/corners.tcl

set stage $::env(FLOW_STAGE)
set output $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
load_corner_stage $stage $setup_corner
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A level without the rule keeps its wires
if {![info exists long_net_spacing]} {
    puts "flow: $output keeps every net's spacing"
    save_stage $output
    return
}

# Select the nets of the buses named in the settings: from each macro pin back through its repeaters to the
# logic that drives it
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {double([$wire getLength]) / $::dbu}]
}

set long_nets {}
set length 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![string match $long_net_pins [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && [lsearch -exact $long_nets $net] < 0} {
            if {[wire_length $net] > $long_net_length} {
                lappend long_nets $net
                set length [expr {$length + [wire_length $net]}]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}
puts [format "flow: %d nets of %s longer than %.0f um, %.0f um of wire" [llength $long_nets] $long_net_pins \
    $long_net_length $length]

# Give them the rule and take their wires off, so that the router draws them anew with wider gaps
create_ndr -name long_net_spacing -spacing $long_net_spacing
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
foreach net $long_nets {
    assign_ndr -ndr long_net_spacing -net [$net getName]
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Route them, and stop on any violation that the router leaves
detailed_route -output_drc $build/${output}_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $output router DRC count $violations"
if {$violations} {
    error "flow: the long nets' route left $violations violations, listed in $build/${output}_drc.rpt"
}
puts "flow: [check_antennas -report_file $build/${output}_antennas.rpt] antenna violations"
set after 0.0
foreach net $long_nets {
    set after [expr {$after + [wire_length $net]}]
}
puts [format "flow: the %d long nets now take %.0f um of wire" [llength $long_nets] $after]
save_stage $output
