# Timing and design-rule ECO

source flow/common.tcl
source flow/corners.tcl

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set output $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
load_corner_stage $stage $corner
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Time the extracted wires; nets that the repair changes get global-route estimates
estimate_parasitics -global_routing
read_spef $build/$stage.spef
report_corner ${output}_start $corner

# Record each cell's master and place, and each net's pins
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {net} {
    set names [lmap iterm [$net getITerms] {$iterm getName /}]
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# A net's wire by its length and its number of entries
proc wire_size {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    return [list [$wire getLength] [$wire length]]
}

set cells_before [cell_states $block]
set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_size $net]
}

# Repair slew, load, fanout and setup at the slow corner, hold at the fast one. Limits are repaired only where one
# is broken, because the router's repair_design also rebuffers nets into hardened blocks that break none. Hold
# is repaired only where an end misses the margin, because the router also pads the ends that meet it narrowly,
# and at the tile's outputs that padding cost slow setup (run 11).
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

# A level's own changes ahead of the repair
if {$corner eq $setup_corner && [info exists eco_prepare_script]} {
    source $eco_prepare_script
}
if {$corner eq $setup_corner} {
    if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]
            || [sta::max_fanout_violation_count]} {
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    repair_timing -setup -setup_margin $eco_setup_margin
} elseif {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
check_placement -verbose

# Compare cells by name, master and place
set cells_after [cell_states $block]
set changes {}
set touched [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changes [list added $name [lindex $state 0]]
        dict set touched $name 1
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
        lappend changes [list resized $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]]
        dict set touched $name 1
    } elseif {[dict get $cells_before $name] ne $state} {
        lappend changes [list moved $name]
        dict set touched $name 1
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changes [list removed $name [lindex $state 0]]
    }
}

# Take the wires off every signal net whose pins or cells changed, so that the router draws it anew
set lost {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} {
            break
        }
        set changed [dict exists $touched [[$iterm getInst] getName]]
    }
    if {$changed} {
        lappend changes [list rerouted $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {[$net getWire] eq "NULL" && [dict get $wires_before $name] ne {}} {
        lappend lost $net
    }
}
global_route -end_incremental

# Route what changed, and stop on any violation that the router leaves. A move that the repair takes back can
# leave a net as it was but without its wires, and such a net counts as rerouted only if its new wire differs.
if {[llength $changes] || [llength $lost]} {
    detailed_route -output_drc $build/${output}_drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    puts "flow: $output router DRC count $violations"
    if {$violations} {
        error "flow: the ECO route left $violations violations, listed in $build/${output}_drc.rpt"
    }
} else {
    puts "flow: $output has nothing to route"
}
set restored 0
foreach net $lost {
    if {[wire_size $net] eq [dict get $wires_before [$net getName]]} {
        incr restored
    } else {
        lappend changes [list rerouted [$net getName]]
    }
}
if {[llength $lost]} {
    puts "flow: $output: [llength $lost] nets lost their wires in a move that the repair took back,\
        $restored of them got wires of the same length and size again"
}
puts "flow: [check_antennas -report_file $build/${output}_antennas.rpt] antenna violations"

# List the changes of this session after those of the stage's earlier session, if any
set earlier $build/${stage}_changes.rpt
set listed {}
if {[file exists $earlier]} {
    set channel [open $earlier]
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend listed $line
        }
    }
    close $channel
}
foreach change $changes {
    lappend listed "$corner [join $change]"
}
set channel [open $build/${output}_changes.rpt w]
puts $channel "# ECO changes up to $output, by corner, generated by flow/eco.tcl"
foreach line $listed {
    puts $channel $line
}
close $channel

# Count the changes by kind
proc count_changes {lines} {
    set counts [dict create resized 0 added 0 removed 0 moved 0 rerouted 0]
    foreach line $lines {
        dict incr counts [lindex $line 1]
    }
    return [format "%d cells resized, %d added, %d removed, %d moved, %d nets rerouted" \
        [dict get $counts resized] [dict get $counts added] [dict get $counts removed] \
        [dict get $counts moved] [dict get $counts rerouted]]
}
puts "flow: $output $corner repair: [count_changes [lmap change $changes {list $corner {*}$change}]]"

# The hold session, which reads the setup session's list, gives the stage's total
if {[file exists $earlier]} {
    if {[llength $listed]} {
        puts "flow: ECO in all: [count_changes $listed], listed in $build/${output}_changes.rpt"
    } else {
        puts "flow: ECO changed nothing"
    }
}

# Save before extraction, which drops the router's patches, then time the new wires
save_stage $output
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$output.spef
read_spef $build/$output.spef
report_corner $output $corner
