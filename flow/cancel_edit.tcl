# Swap cancel: netlist edit, wire cuts and held wiring

# The roles of the nets that the cancel taps
proc cancel_tapped_roles {map} {
    if {[dict get $map strobe_low]} {
        return {address_0 address_1 data_1 write_strobe reset_active}
    }
    return {address_0 address_1 address_2 data_1 write_strobe config_reset}
}

# Connect the gates of cancel_gates to the tapped nets and to new nets named after their roles, and hand the
# clearing gate's reset pin to the last gate. Returns the new nets, the tapped nets and the cuts {net iterm}.
proc cancel_connect {block map gates} {
    set nets [dict create]
    foreach role [cancel_tapped_roles $map] {
        dict set nets $role [dict get $map $role]
    }
    set new_nets {}
    set cuts {}
    foreach gate $gates {
        lassign $gate role spare output inputs
        set out [$spare findITerm $output]
        cancel_require {[$out getNet] eq "NULL"} "the spare [$spare getName] already drives a net"

        # Spares and their ties are kept from repair; lift that for the edit
        set keep [$spare isDoNotTouch]
        $spare setDoNotTouch 0
        set net [odb::dbNet_create $block cancel_$role]
        $out connect $net
        dict set nets $role $net
        lappend new_nets $net
        foreach {pin source} $inputs {
            set iterm [$spare findITerm $pin]
            set tie [$iterm getNet]
            cancel_require {$tie ne "NULL" && [string match ${::spare_prefix}*_tie_*_net_* [$tie getName]]} \
                "[$iterm getName /] is not on a spare tie net"
            set tie_keep [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch $tie_keep
            $iterm connect [dict get $nets $source]
            lappend cuts [list $tie $iterm]
        }
        $spare setDoNotTouch $keep
    }

    # The clearing gate takes reset or cancel in place of the reset alone
    set reset_pin [dict get $map reset_pin]
    set reset_net [$reset_pin getNet]
    $reset_pin disconnect
    $reset_pin connect [dict get $nets clear_buffered]
    lappend cuts [list $reset_net $reset_pin]

    set tapped [lmap role [cancel_tapped_roles $map] {dict get $map $role}]
    return [list $new_nets $tapped $cuts]
}

# A net's wire as groups of decoder steps, each a path of one segment, via or patch, with the shape boxes of each
proc cancel_wire_groups {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set groups {}
    set steps {}
    set starts {}
    while {1} {
        set op [$decoder next]
        set id [$decoder getJunctionId]
        switch $op {
            0 {
                if {[llength $steps]} {
                    lappend groups $steps
                }
                set steps [list [list PATH [$decoder getLayer] [$decoder getWireType]]]
                lappend starts $id
            }
            4 { lappend steps [list POINT {*}[$decoder getPoint]] }
            5 { lappend steps [list POINT_EXT {*}[$decoder getPoint_ext]] }
            6 { lappend steps [list VIA [$decoder getVia]] }
            7 { lappend steps [list TECH_VIA [$decoder getTechVia]] }
            8 { lappend steps [list RECT {*}[$decoder getRect]] }
            12 { break }
            default { error "cancel: a wire step of kind $op on [[$wire getNet] getName] is not handled" }
        }
    }
    if {[llength $steps]} {
        lappend groups $steps
    }

    # Boxes of each group, by the shape's id
    set boxes [lmap group $groups {list}]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set id [$iterator getShapeId]
        set index -1
        foreach start $starts {
            if {$start > $id} {
                break
            }
            incr index
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        lset boxes $index [concat [lindex $boxes $index] [list [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
    }
    return [list $groups $boxes]
}

proc cancel_touch {a b} {
    lassign $a layers_a ax1 ay1 ax2 ay2
    lassign $b layers_b bx1 by1 bx2 by2
    if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} {
        return 0
    }
    foreach layer $layers_a {
        if {$layer in $layers_b} {
            return 1
        }
    }
    return 0
}

proc cancel_groups_touch {boxes_a boxes_b} {
    foreach a $boxes_a {
        foreach b $boxes_b {
            if {[cancel_touch $a $b]} {
                return 1
            }
        }
    }
    return 0
}

# Pin boxes of an instance terminal, on its own layers
proc cancel_pin_boxes {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [list [[$box getTechLayer] getName]] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Whether the groups that touch pins are joined by the groups that are not dropped
proc cancel_joined {adjacency pin_groups dropped} {
    set start [lindex $pin_groups 0]
    set seen [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue group]
        foreach other [lindex $adjacency $group] {
            if {![dict exists $seen $other] && $other ni $dropped} {
                dict set seen $other 1
                lappend queue $other
            }
        }
    }
    foreach group $pin_groups {
        if {![dict exists $seen $group]} {
            return 0
        }
    }
    return 1
}

# Cut a net's wire at a pin that has left the net: drop the pieces on the pin, then every piece in the editable
# layers next to a dropped one that the net's other pins and its held wire do not need to stay joined and that no
# kept via lands on. Returns the number of pieces
# dropped, 0 where an earlier cut of the same net took the wire to this pin already.
proc cancel_cut_wire {net iterm editable} {
    set wire [$net getWire]
    cancel_require {$wire ne "NULL"} "[$net getName] has no wire to cut"
    lassign [cancel_wire_groups $wire] groups boxes
    set count [llength $groups]

    # Pieces that touch, and pieces on the cut pin and on the pins that stay
    set adjacency {}
    for {set index 0} {$index < $count} {incr index} {
        set neighbours {}
        for {set other 0} {$other < $count} {incr other} {
            if {$other != $index && [cancel_groups_touch [lindex $boxes $index] [lindex $boxes $other]]} {
                lappend neighbours $other
            }
        }
        lappend adjacency $neighbours
    }
    set pin [cancel_pin_boxes $iterm]
    set dropped {}
    set pin_groups {}
    for {set index 0} {$index < $count} {incr index} {
        if {[cancel_groups_touch [lindex $boxes $index] $pin]} {
            lappend dropped $index
        }
    }
    foreach other [$net getITerms] {
        set boxes_of_pin [cancel_pin_boxes $other]
        for {set index 0} {$index < $count} {incr index} {
            if {[cancel_groups_touch [lindex $boxes $index] $boxes_of_pin] && $index ni $pin_groups} {
                lappend pin_groups $index
            }
        }
    }
    if {![llength $dropped]} {
        return 0
    }
    cancel_require {[llength $pin_groups]} "no wire of [$net getName] reaches a pin that stays"
    foreach index $dropped {
        cancel_require {$index ni $pin_groups} "the wire of [$net getName] at [$iterm getName /] also touches a pin that stays"
    }
    cancel_require {[cancel_joined $adjacency $pin_groups $dropped]} "the pins of [$net getName] fall apart at [$iterm getName /]"

    # Drop the pieces that only led to the cut pin. Pieces in the held layers stay, so the pieces that join them to
    # the pins stay too, or the held metal would be left reaching no pin, which extraction refuses.
    set kept_groups $pin_groups
    for {set index 0} {$index < $count} {incr index} {
        foreach box [lindex $boxes $index] {
            foreach layer [lindex $box 0] {
                if {$layer ni $editable && $index ni $kept_groups} {
                    lappend kept_groups $index
                }
            }
        }
    }
    cancel_require {[cancel_joined $adjacency $kept_groups $dropped]} \
        "the held wire of [$net getName] would reach no pin once cut at [$iterm getName /]"
    set changed 1
    while {$changed} {
        set changed 0
        for {set index 0} {$index < $count} {incr index} {
            if {$index in $dropped || $index in $pin_groups} {
                continue
            }
            set inside 1
            foreach box [lindex $boxes $index] {
                foreach layer [lindex $box 0] {
                    if {$layer ni $editable} {
                        set inside 0
                    }
                }
            }
            # A piece that a pin's via or a via in the held layers lands on stays, or that via's metal falls
            # under the minimum area
            set next_to_dropped 0
            set landing 0
            foreach other [lindex $adjacency $index] {
                if {$other in $dropped} {
                    set next_to_dropped 1
                } elseif {$other in $pin_groups} {
                    set landing 1
                } else {
                    foreach box [lindex $boxes $other] {
                        foreach layer [lindex $box 0] {
                            if {$layer ni $editable} {
                                set landing 1
                            }
                        }
                    }
                }
            }
            if {$inside && $next_to_dropped && !$landing && [cancel_joined $adjacency $kept_groups [concat $dropped $index]]} {
                lappend dropped $index
                set changed 1
            }
        }
    }

    # Where a kept piece falls under its layer's minimum area once a via next to it is gone, keep that via's metal on
    # the piece's layer as a patch
    set tech [[ord::get_db] getTech]
    set patches {}
    foreach index $dropped {
        set steps [lindex $groups $index]
        set via_step [lsearch -inline -index 0 $steps TECH_VIA]
        set point [lsearch -inline -index 0 $steps POINT]
        if {$via_step eq "" || $point eq ""} {
            continue
        }
        lassign $point - x y
        set via [lindex $via_step 1]
        foreach other [lindex $adjacency $index] {
            if {$other in $dropped || [llength [lindex $boxes $other]] != 1} {
                continue
            }
            lassign [lindex $boxes $other 0] layers x1 y1 x2 y2
            if {[llength $layers] != 1 || [lindex $layers 0] ni $editable} {
                continue
            }
            set layer [$tech findLayer [lindex $layers 0]]
            set area [expr {double($x2 - $x1) * ($y2 - $y1) / $::dbu / $::dbu}]
            if {$area >= [$layer getArea]} {
                continue
            }
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend patches [list [list PATH $layer ROUTED] [list POINT $x $y] \
                        [list RECT [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }

    # Write the rest back, step for step
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {set index 0} {$index < $count + [llength $patches]} {incr index} {
        if {$index in $dropped} {
            continue
        }
        set steps [expr {$index < $count ? [lindex $groups $index] : [lindex $patches [expr {$index - $count}]]}]
        foreach step $steps {
            set values [lrange $step 1 end]
            switch [lindex $step 0] {
                PATH { $encoder newPath {*}$values }
                POINT { $encoder addPoint {*}$values }
                POINT_EXT { $encoder addPoint {*}$values }
                VIA { $encoder addVia {*}$values }
                TECH_VIA { $encoder addTechVia {*}$values }
                RECT { $encoder addRect {*}$values }
            }
        }
    }
    $encoder end
    if {[llength $patches]} {
        puts "cancel: [$net getName] keeps [llength $patches] patches of dropped vias for the minimum area"
    }
    return [llength $dropped]
}

# Shapes of a net's wire in the given layers, as a sorted list, to compare wires before and after
proc cancel_wire_shapes {net layers} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [$via getName]
            set keep [expr {[[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers}]
        } else {
            set name [[$shape getTechLayer] getName]
            set keep [expr {$name in $layers}]
        }
        if {$keep} {
            lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

# Hold every regular net but the given ones as special wiring, so that the router keeps their wires as fixed
# shapes and routes only the others. The router reads a special net's own wire as such, so no copy is made.
proc cancel_hold {block free} {
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $free} {
            continue
        }
        $net setSpecial
        lappend held [list $net ""]
    }
    return $held
}

proc cancel_release {held} {
    foreach entry $held {
        lassign $entry net swire
        if {$swire ne ""} {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}

# Move a pin to another net, also on a spare that is kept from repair
proc cancel_move_pin {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep
}

# Give each tapped net's new pins a net of their own for the route, joined to the pin of the tapped net that lies
# nearest them, and take the tapped net's wire out of the router's sight. The tapped net's wire then stays exactly
# as it was, and the branch is added to it afterwards. Returns {tapped branch anchor pins wire} for each.
proc cancel_branch_out {block tapped} {
    set branches {}
    foreach net $tapped {
        set pins {}
        set old {}
        foreach iterm [$net getITerms] {
            if {[string match ${::spare_prefix}* [[$iterm getInst] getName]]} {
                lappend pins $iterm
            } else {
                lappend old $iterm
            }
        }
        cancel_require {[llength $pins] && [llength $old]} "[$net getName] has no new pin or no old one"

        # The old pin nearest the new ones
        set x 0.0
        set y 0.0
        foreach iterm $pins {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
        }
        set anchor ""
        foreach iterm $old {
            set box [$iterm getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
            if {$anchor eq "" || $distance < $nearest} {
                set anchor $iterm
                set nearest $distance
            }
        }

        set branch [odb::dbNet_create $block cancel_branch_[llength $branches]]
        foreach iterm [concat [list $anchor] $pins] {
            cancel_move_pin $iterm $branch
        }
        set wire [$net getWire]
        cancel_require {$wire ne "NULL"} "[$net getName] has no wire"
        $wire detach
        lappend branches [list $net $branch $anchor $pins $wire]
    }
    return $branches
}

# Join each branch's wire to its tapped net's own and give the pins back
proc cancel_branch_in {branches} {
    foreach entry $branches {
        lassign $entry net branch anchor pins wire
        lassign [cancel_wire_groups [$branch getWire]] added added_boxes
        foreach iterm [concat [list $anchor] $pins] {
            cancel_move_pin $iterm $net
        }
        $wire attach $net
        lassign [cancel_wire_groups $wire] kept kept_boxes

        # A via or segment that the branch draws exactly where the old wire has one is left out
        set joined $kept
        foreach group $added boxes $added_boxes {
            if {[lsort $boxes] ni [lmap old $kept_boxes {lsort $old}]} {
                lappend joined $group
            }
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach group $joined {
            foreach step $group {
                set values [lrange $step 1 end]
                switch [lindex $step 0] {
                    PATH { $encoder newPath {*}$values }
                    POINT { $encoder addPoint {*}$values }
                    POINT_EXT { $encoder addPoint {*}$values }
                    VIA { $encoder addVia {*}$values }
                    TECH_VIA { $encoder addTechVia {*}$values }
                    RECT { $encoder addRect {*}$values }
                }
            }
        }
        $encoder end
        odb::dbWire_destroy [$branch getWire]
        odb::dbNet_destroy $branch
        puts "cancel: [$net getName] keeps its [llength $kept] wire pieces and gains [expr {[llength $joined] - [llength $kept]}]\
            from [$anchor getName /]"
    }
}
