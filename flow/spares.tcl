# Spare cells on the routed database

source flow/common.tcl
source flow/corners.tcl
if {[info exists spare_settings]} {
    source $spare_settings
}

set stage $::env(FLOW_STAGE)
set output $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
load_corner_stage $stage $setup_corner
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        error "flow: $stage already holds [$inst getName], a cell with the spare prefix $spare_prefix"
    }
}

proc wire_size {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    return [list [$wire getLength] [$wire length]]
}

# Record every cell's place and every wire
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}
set wires_before [dict create]
foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_size $net]
}

# Count a master's signal inputs, tied high and tied low
proc tie_loads {master} {
    set high 0
    set low 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getName] in $::spare_high_pins} {
            incr high
        } else {
            incr low
        }
    }
    return [list $high $low]
}

# List each group's cells as name and master: the set, a clock cell beside any flip-flops, then the ties
set groups {}
set group 0
foreach anchor $spare_groups {
    set cells {}
    set high 0
    set low 0
    set flops 0
    set masters {}
    foreach {master_name count} $spare_set {
        lappend masters {*}[lrepeat $count $master_name]
    }
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "flow: no LEF describes the spare cell $master_name"
        }
        set kind [regsub {_\d+$} [regsub {^sg13g2_} $master_name {}] {}]
        if {[$master isSequential]} {
            incr flops
        }
        lappend cells [list $kind $master]
    }
    if {$flops} {
        lappend cells [list clock [$db findMaster $spare_clock_cell]]
    }
    foreach cell $cells {
        lassign [tie_loads [lindex $cell 1]] cell_high cell_low
        incr high $cell_high
        incr low $cell_low
    }
    # The Liberty fanout limit binds tie outputs too, so a tie cell drives at most that many inputs
    for {set tie 0} {$tie < ($high + $fanout_limit - 1) / $fanout_limit} {incr tie} {
        lappend cells [list tie_high [$db findMaster $spare_tie_high]]
    }
    for {set tie 0} {$tie < ($low + $fanout_limit - 1) / $fanout_limit} {incr tie} {
        lappend cells [list tie_low [$db findMaster $spare_tie_low]]
    }
    set named {}
    set numbers [dict create]
    foreach cell $cells {
        lassign $cell kind master
        set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$number + 1}]
        lappend named [list ${spare_prefix}${group}_${kind}_$number $master $kind]
    }
    lappend groups [list $group {*}$anchor $named]
    incr group
}

# Collect the rows and the occupied boxes within a group's window
proc window_rows {x y} {
    set half [expr {round($::spare_window * $::dbu)}]
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [lindex $window 0] || [$box xMin] >= [lindex $window 2]
                || [$box yMax] <= [lindex $window 1] || [$box yMin] >= [lindex $window 3]} {
            continue
        }
        set site [$row getSite]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] [$row getOrient]]
    }
    return [list $window $rows]
}

proc occupied_boxes {window} {
    lassign $window x0 y0 x1 y1
    set boxes {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Free spans of each row within the window, as {row_index x0 x1}
proc free_spans {window rows boxes} {
    lassign $window wx0 wy0 wx1 wy1
    set spans {}
    set index 0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set start [expr {max($rx0, $wx0)}]
        set end [expr {min($rx1, $wx1)}]
        set taken [lsort -integer -index 0 [lmap box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 <= $ry0 || $by0 >= $ry1 || $bx1 <= $start || $bx0 >= $end} continue
            list $bx0 $bx1
        }]]
        foreach span $taken {
            lassign $span bx0 bx1
            if {$bx0 > $start} {
                lappend spans [list $index $start $bx0]
            }
            set start [expr {max($start, $bx1)}]
        }
        if {$end > $start} {
            lappend spans [list $index $start $end]
        }
        incr index
    }
    return $spans
}

# Put each cell, widest first, on the free sites nearest the anchor, in the row's orientation
set spares {}
foreach entry $groups {
    lassign $entry group anchor_x anchor_y named
    set x [expr {round($anchor_x * $dbu)}]
    set y [expr {round($anchor_y * $dbu)}]
    lassign [window_rows $x $y] window rows
    set spans [free_spans $window $rows [occupied_boxes $window]]
    set farthest 0
    foreach cell [lsort -integer -decreasing -index 3 [lmap cell $named {list {*}$cell [[lindex $cell 1] getWidth]}]] {
        lassign $cell name master kind width
        set best ""
        set best_cost inf
        set span_index 0
        foreach span $spans {
            lassign $span row_index x0 x1
            lassign [lindex $rows $row_index] rx0 ry0 rx1 ry1 site_width
            set low [expr {$rx0 + (($x0 - $rx0 + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$rx0 + (($x1 - $width - $rx0) / $site_width) * $site_width}]
            if {$high >= $low} {
                set want [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site_width) * $site_width}]
                set cell_x [expr {min(max($want, $low), $high)}]
                set cost [expr {abs($cell_x + $width / 2 - $x) + abs(($ry0 + $ry1) / 2 - $y)}]
                if {$cost < $best_cost} {
                    set best [list $span_index $cell_x $ry0]
                    set best_cost $cost
                }
            }
            incr span_index
        }
        if {$best eq ""} {
            error "flow: no free sites for $name within $spare_window um of group $group's anchor"
        }
        lassign $best span_index cell_x cell_y
        lassign [lindex $spans $span_index] row_index x0 x1
        set orient [lindex $rows $row_index 5]
        set spans [lreplace $spans $span_index $span_index \
            [list $row_index $x0 $cell_x] [list $row_index [expr {$cell_x + $width}] $x1]]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        set farthest [expr {max($farthest, $best_cost)}]
        lappend spares [list $group $kind $inst]
    }
    puts [format "flow: spare group %d at (%.1f, %.1f) um: %d cells, the farthest %.1f um from the anchor" \
        $group $anchor_x $anchor_y [llength $named] [expr {double($farthest) / $dbu}]]
}

# Legalize the spares with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${spare_prefix}* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set spare_places [dict create]
foreach spare $spares {
    set inst [lindex $spare 2]
    dict set spare_places [$inst getName] [$inst getLocation]
}
detailed_placement -max_displacement [expr {int($spare_window)}]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set nudged 0
foreach spare $spares {
    set inst [lindex $spare 2]
    incr nudged [expr {[$inst getLocation] ne [dict get $spare_places [$inst getName]]}]
}
puts "flow: the legalizer moved $nudged of [llength $spares] spares"

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Tie every signal input, each tie cell to at most the fanout limit of inputs; outputs stay open
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
set spare_nets {}
foreach entry $groups {
    set group [lindex $entry 0]
    set inputs [dict create tie_high {} tie_low {}]
    set ties [dict create tie_high {} tie_low {}]
    foreach spare $spares {
        lassign $spare spare_group kind inst
        if {$spare_group != $group} {
            continue
        }
        if {$kind in {tie_high tie_low}} {
            dict lappend ties $kind $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            dict lappend inputs [expr {[$mterm getName] in $spare_high_pins ? "tie_high" : "tie_low"}] $iterm
        }
    }
    foreach kind {tie_high tie_low} {
        set number 0
        foreach tie [dict get $ties $kind] {
            set net [odb::dbNet_create $block ${spare_prefix}${group}_${kind}_net_$number]
            [$tie getFirstOutput] connect $net
            set start [expr {$number * $fanout_limit}]
            foreach iterm [lrange [dict get $inputs $kind] $start [expr {$start + $fanout_limit - 1}]] {
                $iterm connect $net
            }
            lappend spare_nets $net
            incr number
        }
        if {[llength [dict get $inputs $kind]] > $number * $fanout_limit} {
            error "flow: group $group has more $kind inputs than its tie cells may drive"
        }
    }
}
global_route -end_incremental

# Keep the spares and their ties through later repair
foreach spare $spares {
    [lindex $spare 2] setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

# Check that every spare input sits on a spare tie net, and no spare touches another net
foreach spare $spares {
    set inst [lindex $spare 2]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [lsearch -exact $spare_nets $net] < 0)} {
            error "flow: [$iterm getName /] is not tied"
        }
        if {$net ne "NULL" && ![string match ${spare_prefix}* [$net getName]]} {
            error "flow: [$iterm getName /] stands on [$net getName], which is no spare net"
        }
    }
}

# Route the tie nets, and stop on any violation that the router leaves
detailed_route -output_drc $build/${output}_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $output router DRC count $violations"
if {$violations} {
    error "flow: the spare route left $violations violations, listed in $build/${output}_drc.rpt"
}
puts "flow: [check_antennas -report_file $build/${output}_antennas.rpt] antenna violations"

# Compare the other cells' places and wires with the start
set moved 0
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne [$inst getLocation]} {
        incr moved
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wires_before $name] && [dict get $wires_before $name] ne [wire_size $net]} {
        incr rerouted
    }
}
puts "flow: $moved other cells moved, $rerouted other nets rerouted"
if {$moved} {
    error "flow: placing the spares moved $moved other cells"
}

# Count the spares by master, and their area
set counts [dict create]
set area 0.0
foreach spare $spares {
    set master [[lindex $spare 2] getMaster]
    dict incr counts [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set kinds [lmap {master count} [lsort -stride 2 -index 0 $counts] {string cat "$count $master"}]
puts [format "flow: %d spare cells in %d groups (%s), %.1f um2" [llength $spares] [llength $groups] [join $kinds ", "] $area]

save_stage $output
