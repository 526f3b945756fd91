# Functional ECO on the routed slice

source flow/common.tcl
source flow/corners.tcl

set corner $::env(FLOW_CORNER)
set output $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
read_corner_libraries $corner
read_db $::env(FLOW_START)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the start's extracted wires; nets that the ECO changes get global-route estimates
estimate_parasitics -global_routing
read_spef $::env(FLOW_START_SPEF)
report_corner ${output}_start $corner

# Names in the database escape the brackets of bus bits
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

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

proc wire_size {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    return [list [$wire getLength] [$wire length]]
}

# Fix every cell that is already placed, so that placement, repair and legalization move only new cells. The
# legalizer and the repair here still nudge LOCKED cells by a site or two, so they are made FIRM (fixed).
proc hold_placed {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::movable [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    return $held
}

proc release {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc legalize {} {
    set held [hold_placed]
    detailed_placement
    release $held
    check_placement -verbose
}

# Record the start
set cells_before [cell_states $block]
set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_size $net]
}
set movable [dict create]
set removed {}

set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental

# Apply the functional edits, if this session has them
if {[info exists ::env(FLOW_EDITS)]} {
    source $::env(FLOW_EDITS)

    # Find or make the database net that an edit names
    proc eco_net {reference} {
        lassign $reference kind name pin
        switch $kind {
            new {
                set net [$::block findNet [db_name $name]]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $::block [db_name $name]]
                }
            }
            port {
                set bterm [$::block findBTerm $name]
                if {$bterm eq "NULL"} {
                    error "flow: the database has no port $name"
                }
                set net [$bterm getNet]
            }
            pin {
                set inst [$::block findInst [db_name $name]]
                if {$inst eq "NULL"} {
                    error "flow: the database has no instance $name"
                }
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $::block [db_name "eco_${name}_$pin"]]
                    $iterm connect $net
                }
            }
            default {
                error "flow: unknown net reference $reference"
            }
        }
        return $net
    }

    # Create the new registers as scan flip-flops under their RTL names
    set twins [dict create {*}$scan_twins]
    set new_flops {}
    foreach entry $eco_registers {
        lassign $entry name master inputs outputs
        set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [db_name $name]]
        foreach {pin reference} [concat $inputs $outputs] {
            [$inst findITerm $pin] connect [eco_net $reference]
        }
        lappend new_flops $inst
        dict set movable [$inst getName] 1
    }

    # Copy the cones, then feed the changed registers from them
    foreach entry $eco_cells {
        lassign $entry name master pins
        set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
        foreach {pin reference} $pins {
            [$inst findITerm $pin] connect [eco_net $reference]
        }
        dict set movable [$inst getName] 1
    }
    foreach entry $eco_rewired {
        lassign $entry name pin reference
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
            error "flow: the database has no register $name"
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [eco_net $reference]
    }
    puts "flow: [llength $eco_registers] registers and [llength $eco_cells] cone cells added,\
        [llength $eco_rewired] register inputs fed from the new cones"

    # Remove the gates left without loads, and the diodes on their outputs, until none is left
    proc loads {net} {
        set count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne $::diode_master} {
                incr count
            }
        }
        return $count
    }
    set diode_master [$db findMaster $diode_cell]
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $movable [$inst getName]]} {
                continue
            }
            set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {![llength $outputs]} {
                continue
            }
            set used 0
            foreach iterm $outputs {
                set net [$iterm getNet]
                if {$net ne "NULL" && [loads $net]} {
                    set used 1
                }
            }
            if {!$used} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} {
            break
        }
        foreach inst $dead {
            set nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
            lappend removed [list [$inst getName] [[$inst getMaster] getName] "no load after the ECO"]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set diode [$iterm getInst]
                    lappend removed [list [$diode getName] $diode_cell "diode on a removed gate's output"]
                    odb::dbInst_destroy $diode
                }
                odb::dbNet_destroy $net
            }
        }
    }
    puts "flow: [llength $removed] cells removed"

    # Give each load of a new tie cell a tie of its own, as the start has, so that no constant runs across the die
    foreach name [dict keys $movable] {
        set inst [$block findInst $name]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set count 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                set tie [odb::dbInst_create $block [$inst getMaster] "${name}_[incr count]"]
                set tied [odb::dbNet_create $block "[$net getName]_[incr count]"]
                [$tie findITerm [[$iterm getMTerm] getName]] connect $tied
                $load disconnect
                $load connect $tied
                dict set movable [$tie getName] 1
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict unset movable $name
    }

    # Start each new cell at the mean place of the cells that it connects to, over nets of few pins, and pull the
    # new cells together for a few rounds. A wire from one new register straight to another is left out, so that
    # each register stays with its own logic and the wire between them has the whole cycle.
    proc register_wire {net} {
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential] && [dict exists $::movable [[$iterm getInst] getName]]} {
                incr flops
            }
        }
        return [expr {$flops == [llength [$net getITerms]]}]
    }
    proc neighbours {inst} {
        set result {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24
                    || [register_wire $net]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend result [$other getInst]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend result $bterm
            }
        }
        return $result
    }
    proc place_of {object} {
        if {[dict exists $::places $object]} {
            return [dict get $::places $object]
        }
        if {[string match *dbBTerm* $object]} {
            set box [$object getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
        if {[dict exists $::movable [$object getName]]} {
            return {}
        }
        return [$object getLocation]
    }
    set places [dict create]
    set new_insts [lmap name [dict keys $movable] {$block findInst $name}]
    for {set round 0} {$round < 30} {incr round} {
        foreach inst $new_insts {
            set xs 0
            set ys 0
            set count 0
            foreach other [neighbours $inst] {
                set place [place_of $other]
                if {[llength $place]} {
                    set xs [expr {$xs + [lindex $place 0]}]
                    set ys [expr {$ys + [lindex $place 1]}]
                    incr count
                }
            }
            if {$count} {
                dict set places $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
            }
        }
    }

    foreach inst $new_insts {
        if {![dict exists $places $inst]} {
            error "flow: no place found for [$inst getName]"
        }
        lassign [dict get $places $inst] x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
    }
    set held [hold_placed]
    global_placement -incremental -density $place_density -skip_io
    detailed_placement
    release $held
    check_placement -verbose

    # Take each input of a new cell from the nearest net of its signal's buffer tree in the start, since the
    # netlist names only the tree's root, which may stand across the die
    proc is_buffer {inst} {
        return [string match sg13g2_buf_* [[$inst getMaster] getName]]
    }
    proc tree_root {net} {
        for {set step 0} {$step < 1000} {incr step} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [dict exists $::movable [[$driver getInst] getName]]} {
                return $net
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        error "flow: the buffers above [$net getName] form a loop"
    }
    proc tree_nets {root} {
        set nets [list $root]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer $inst] && ![dict exists $::movable [$inst getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        return $nets
    }
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }
    set trees [dict create]
    set moved_inputs 0
    foreach name [dict keys $movable] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set root [tree_root $net]
            if {![dict exists $trees $root]} {
                dict set trees $root [tree_nets $root]
            }
            set best $net
            set best_distance inf
            foreach candidate [dict get $trees $root] {
                set driver [driver_of $candidate]
                if {$driver eq "NULL"} {
                    continue
                }
                lassign [[$driver getInst] getLocation] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr moved_inputs
            }
        }
    }
    puts "flow: $moved_inputs inputs of new cells taken from a nearer buffer of the same signal"

    # Join each new flip-flop to the nearest leaf of the core clock tree that has room
    set leaves {}
    foreach net [$block getNets] {
        if {[string match clknet_leaf_*_$core_clock [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [list $net {*}[[$iterm getInst] getLocation] [expr {[llength [$net getITerms]] - 1}]]
                }
            }
        }
    }
    proc nearest_with_room {candidates x y} {
        set best -1
        set best_distance inf
        set index 0
        foreach candidate $candidates {
            lassign $candidate net cx cy count
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$count < $::fanout_limit && $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        return [list $best $best_distance]
    }
    foreach inst $new_flops {
        lassign [$inst getLocation] x y
        lassign [nearest_with_room $leaves $x $y] index distance
        if {$index < 0} {
            error "flow: no clock leaf has room for [$inst getName]"
        }
        lassign [lindex $leaves $index] net cx cy count
        [$inst findITerm CLK] connect $net
        lset leaves $index 3 [expr {$count + 1}]
        puts [format "flow: %s clocked from %s, %.1f um away" [$inst getName] [$net getName] [expr {double($distance) / $dbu}]]
    }

    # Give each new flip-flop its scan enable from the nearest net of the scan enable tree that has room
    set enables {}
    foreach net [$block getNets] {
        set sce 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCE"} {
                incr sce
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$sce && $driver ne ""} {
            lappend enables [list $net {*}[$driver getLocation] [expr {[llength [$net getITerms]] - 1}]]
        }
    }
    foreach inst $new_flops {
        lassign [$inst getLocation] x y
        lassign [nearest_with_room $enables $x $y] index distance
        if {$index < 0} {
            error "flow: no scan enable net has room for [$inst getName]"
        }
        lassign [lindex $enables $index] net cx cy count
        [$inst findITerm SCE] connect $net
        lset enables $index 3 [expr {$count + 1}]
    }

    # Trace each core chain back from its scan_out port, counting its flip-flops; the chain's last element feeds
    # the cell that drives the port
    proc trace_chain {chain} {
        set port_in [$::block findBTerm "scan_in\[$chain\]"]
        set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
        set tail [driver_of $net]
        if {$tail eq "NULL" || ![string match sg13g2_buf_* [[[$tail getInst] getMaster] getName]]} {
            error "flow: scan_out\[$chain\] is not driven by a buffer"
        }
        set tail [[$tail getInst] findITerm A]
        set net [$tail getNet]
        set length 0
        for {set step 0} {$step < 100000} {incr step} {
            if {[lsearch -exact [$net getBTerms] $port_in] >= 0} {
                return [list $length $tail]
            }
            set iterm [driver_of $net]
            if {$iterm eq "NULL"} {
                error "flow: chain $chain breaks at net [$net getName]"
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::tile_master} {
                regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> index
                incr length $::tile_chain_length
                set net [[$inst findITerm "scan_in\[$index\]"] getNet]
            } elseif {[$inst findITerm SCD] ne "NULL"} {
                incr length
                set net [[$inst findITerm SCD] getNet]
            } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 6} {
                set net [[$inst findITerm A] getNet]
            } else {
                error "flow: chain $chain passes [$inst getName], a $master"
            }
        }
        error "flow: chain $chain does not end"
    }

    # Share the new flip-flops over the core chains, each to the shortest chain in turn, and append them to the
    # chains' ends in order of place, so that the chains stay within the floorplan check's spread
    set core_chains [expr {$scan_chains - 1}]
    set lengths {}
    set tails {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lassign [trace_chain $chain] length tail
        lappend lengths $length
        lappend tails $tail
    }
    puts "flow: core chains before the ECO: $lengths"
    set shares [lrepeat $core_chains 0]
    set grown $lengths
    foreach inst $new_flops {
        set shortest 0
        for {set chain 1} {$chain < $core_chains} {incr chain} {
            if {[lindex $grown $chain] < [lindex $grown $shortest]} {
                set shortest $chain
            }
        }
        lset grown $shortest [expr {[lindex $grown $shortest] + 1}]
        lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
    }
    set ordered [lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
    }}} $new_flops]
    set next 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set tail [lindex $tails $chain]
        set previous [$tail getNet]
        foreach inst [lrange $ordered $next [expr {$next + [lindex $shares $chain] - 1}]] {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        incr next [lindex $shares $chain]
        $tail disconnect
        $tail connect $previous
    }
    set after {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend after [lindex [trace_chain $chain] 0]
    }
    puts "flow: core chains after the ECO: $after"
}

# Repair slew, load and fanout, and setup or hold, with every start cell held as it is: only new cells are
# sized, and buffers go on the nets
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set cells_repaired [cell_states $block]
set held [hold_placed]
if {$corner eq $setup_corner} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
} elseif {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![dict exists $cells_repaired [$inst getName]]} {
        dict set movable [$inst getName] 1
    }
}
detailed_placement
release $held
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
foreach entry $removed {
    lassign $entry name master reason
    lappend changes [list removed $name $master $reason]
}

# Take the wires off every signal net whose pins or cells changed, so that the router draws it anew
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
    }
}
global_route -end_incremental

# Route what changed, and stop on any violation that the router leaves
proc route {name} {
    detailed_route -output_drc $::build/${name}_drc.rpt -bottom_routing_layer $::bottom_routing_layer \
        -top_routing_layer $::top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    puts "flow: $name router DRC count $violations"
    if {$violations} {
        error "flow: the ECO route left $violations violations, listed in $::build/${name}_drc.rpt"
    }
}
if {[llength $changes]} {
    route $output
} else {
    puts "flow: $output has nothing to route"
}

# Repair antennas on the new wires and route the nets that gained a diode, until none is left
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build/${output}_antennas.rpt]
    puts "flow: $output antenna round $round: $violations violations"
    if {!$violations} {
        break
    }
    set before [dict create]
    foreach net [$block getNets] {
        dict set before [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    foreach inst [$block getInsts] {
        if {![dict exists $cells_after [$inst getName]] && ![dict exists $movable [$inst getName]]} {
            dict set movable [$inst getName] 1
            lappend changes [list added [$inst getName] [[$inst getMaster] getName]]
        }
    }
    legalize
    foreach net [$block getNets] {
        if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] ne [net_pins $net]} {
            lappend changes [list rerouted [$net getName]]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    route ${output}_antenna_$round
}
if {[check_antennas]} {
    error "flow: antenna violations are left after three rounds, see $build/${output}_antennas.rpt"
}

# List the changes of this session after those of the earlier session, if any
set earlier {}
if {[info exists ::env(FLOW_EARLIER)]} {
    set channel [open $::env(FLOW_EARLIER)]
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend earlier $line
        }
    }
    close $channel
}
set listed $earlier
foreach change $changes {
    lappend listed "$corner [join $change]"
}
set channel [open $build/${output}_changes.rpt w]
puts $channel "# Functional ECO changes up to $output, by corner, generated by flow/functional_eco.tcl"
foreach line $listed {
    puts $channel $line
}
close $channel
set counts [dict create resized 0 added 0 removed 0 moved 0 rerouted 0]
foreach line $listed {
    dict incr counts [lindex $line 1]
}
puts [format "flow: %s: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, listed in %s" $output \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
    [dict get $counts rerouted] $build/${output}_changes.rpt]

# Save before extraction, which drops the router's patches, then time the new wires
save_stage $output
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$output.spef
read_spef $build/$output.spef
report_corner $output $corner
