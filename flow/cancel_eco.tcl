# Swap cancel on release 1.3's routed slice, in the lower metal masks

source flow/common.tcl
source flow/corners.tcl
source flow/cancel_find.tcl
source flow/cancel_edit.tcl

set output $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
read_corner_libraries $setup_corner
read_db $::env(FLOW_START)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set all_layers [concat $cancel_layers $held_layers]

# Record every cell and the wires of every net
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

set cells_before [cell_states $block]
set wires_before [dict create]
set held_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set wires_before [$net getName] [cancel_wire_shapes $net $all_layers]
        dict set held_before [$net getName] [cancel_wire_shapes $net $held_layers]
    }
}
puts "cancel: [dict size $cells_before] cells and [dict size $wires_before] signal nets in $::env(FLOW_START)"

# Find the nets and the spares, and connect the cancel
set map [cancel_find $block]
set group [dict get $map group]
set gates [cancel_gates $block $group [dict get $map strobe_low]]
lassign [cancel_connect $block $map $gates] new_nets tapped cuts
foreach gate $gates {
    lassign $gate role spare out_pin inputs
    puts "cancel: $role on [$spare getName] ([[$spare getMaster] getName]), inputs $inputs"
}

# A given-up net with wire in the held layers is cut at its pin and keeps the rest as routed. One whose wire lies in
# the editable layers alone, such as the group's ties, is routed again within them, because a cut leaves ends
# that the router's checker marks.
set rerouted {}
foreach cut $cuts {
    lassign $cut net iterm
    if {![llength [dict get $held_before [$net getName]]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted $net
            puts "cancel: [$net getName] gives up [$iterm getName /] and is routed again in the editable layers"
        } else {
            puts "cancel: [$net getName] gives up [$iterm getName /]"
        }
        continue
    }
    set dropped [cancel_cut_wire $net $iterm $cancel_layers]
    puts "cancel: cut [$net getName] at [$iterm getName /], $dropped pieces dropped"
}
foreach cut $cuts {
    lassign $cut net iterm
    set pin [cancel_pin_boxes $iterm]
    foreach shape [cancel_wire_shapes $net $all_layers] {
        lassign $shape name x1 y1 x2 y2
        set layers [expr {[string match Via1* $name] ? {Metal1 Metal2} : [list $name]}]
        cancel_require {![cancel_groups_touch [list [list $layers $x1 $y1 $x2 $y2]] $pin]} \
            "[$net getName] still touches [$iterm getName /]"
    }
}

# Route with every net but the given ones held as special wiring, so that the router moves no other wire. The
# router may use only the editable layers.
proc route_free {block names tag} {
    set held [cancel_hold $block $names]
    puts "cancel: $tag: [llength $held] nets held as special wiring, [llength $names] to route"
    set_routing_layers -signal $::cancel_route_bottom-$::cancel_route_top -clock $::cancel_route_bottom-$::cancel_route_top
    global_route -verbose
    detailed_route -output_drc $::build/${::output}_${tag}_drc.rpt -bottom_routing_layer $::cancel_route_bottom \
        -top_routing_layer $::cancel_route_top -bridge_antennas -no_timing -first_nets $names -verbose 1
    set violations [detailed_route_num_drvs]
    puts "flow: $::output $tag router DRC count $violations"
    cancel_release $held
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    if {$violations} {
        error "cancel: the route left $violations violations, listed in $::build/${::output}_${tag}_drc.rpt"
    }
}

# A tapped net with wire in the held layers would be routed anew as a whole, so its branch is routed as a net of its
# own with that net's wire out of sight, one net at a time, and joined to the wire, which stays exactly as it was.
# The branches go first, because the wires of the new nets can shut a spare's pin in. Then route the new nets, the
# given-up nets that are routed again and the tapped nets that lie in the editable layers alone, whose sound wire
# the router keeps or redraws within those layers.
set deep {}
set shallow {}
foreach net $tapped {
    if {[llength [dict get $held_before [$net getName]]]} {
        lappend deep $net
    } else {
        lappend shallow $net
    }
}
foreach net $deep {
    set branches [cancel_branch_out $block [list $net]]
    route_free $block [lmap entry $branches {[lindex $entry 1] getName}] branch_[$net getName]
    cancel_branch_in $branches
}
route_free $block [concat [lmap net $new_nets {$net getName}] [lmap net $rerouted {$net getName}] \
    [lmap net $shallow {$net getName}]] nets

# Check the joined wiring of the whole level once more. The via in the held layers that led to a cut pin stays,
# and the checker marks its landing as a dead end; that mark is listed, and any other fails.
detailed_route -check_only -output_drc $build/${output}_check_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set cut_deep [lmap cut $cuts {expr {[llength [dict get $held_before [[lindex $cut 0] getName]]] ? [[lindex $cut 0] getName] : [continue]}}]
set channel [open $build/${output}_check_drc.rpt]
set lines [split [read $channel] \n]
close $channel
set marks {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$line eq ""} {
        continue
    }
    cancel_require {[regexp {^violation type: (.+)$} $line -> kind]} "unread line in the check report: $line"
    cancel_require {[regexp {^\s*srcs: (.*)$} [lindex $lines [incr index]] -> sources]} "no sources after: $line"
    cancel_require {[regexp {^\s*bbox = (.*)$} [lindex $lines [incr index]] -> place]} "no place after: $line"
    lappend marks [list $kind $sources $place]
}
cancel_require {[llength $marks] == $violations} "the check report lists [llength $marks] marks of $violations"
set allowed 0
foreach mark $marks {
    lassign $mark kind sources place
    if {$kind eq "DeadEnd" && [regexp {^net:(\S+)$} $sources -> name] && [string map {\\ {}} $name] in $cut_deep} {
        puts "cancel: dead end left on the held via of [string map {\\ {}} $name] at $place"
        incr allowed
    }
}
puts "flow: $output DRC count of the joined wiring $violations, of which $allowed dead ends on held vias"
cancel_require {$violations == $allowed} "the joined wiring has [expr {$violations - $allowed}] violations, listed in $build/${output}_check_drc.rpt"

# No cell may have changed
set cells_after [cell_states $block]
cancel_require {$cells_after eq $cells_before} "cells were added, removed, resized or moved"

# Held nets keep their wires, and no net changes in the held layers
set cut_names [lmap cut $cuts {[lindex $cut 0] getName}]
set changeable [concat [lmap net $new_nets {$net getName}] [lmap net $tapped {$net getName}] $cut_names]
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set before {}
    set before_held {}
    if {[dict exists $wires_before $name]} {
        set before [dict get $wires_before $name]
        set before_held [dict get $held_before $name]
    }
    cancel_require {[cancel_wire_shapes $net $held_layers] eq $before_held} "$name changed in the held layers"
    if {$net in $deep} {
        set after [cancel_wire_shapes $net $all_layers]
        foreach shape $before {
            cancel_require {$shape in $after} "the tapped net $name lost a piece of its wire"
        }
    }
    if {[cancel_wire_shapes $net $all_layers] ne $before} {
        cancel_require {$name in $changeable} "the wire of $name changed, which was held"
        lappend changed $name
    }
}
puts "cancel: [llength $changed] nets changed, all in [join $cancel_layers {, }]"

# Antennas, and the wiring of the whole level by metal alone
puts "flow: [check_antennas -report_file $build/${output}_antennas.rpt] antenna violations"
puts "flow: [check_wiring] wiring faults"

# Write the database and the list of changes
save_stage $output
set channel [open $build/${output}_changes.rpt w]
puts $channel "# Changes of the swap cancel on $::env(FLOW_START), by kind"
foreach gate $gates {
    lassign $gate role spare
    puts $channel "spare [$spare getName] $role"
}
foreach net $tapped {
    puts $channel "tapped [$net getName] [llength [$net getITerms]]"
}
foreach cut $cuts {
    lassign $cut net iterm
    puts $channel "cut [$net getName] [$iterm getName /]"
}
foreach name [lsort $changed] {
    puts $channel "rerouted $name"
}
close $channel
puts "flow: wrote $build/${output}_changes.rpt"
