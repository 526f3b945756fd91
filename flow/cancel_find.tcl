# Swap cancel: nets and spare cells found by query

# The output pin of a net, or "" for a net driven by a port
proc cancel_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk back from a net through buffers, and through inverters if asked, to the first other driver. Returns the net
# that this driver drives, the number of inverters passed and the driving instance.
proc cancel_walk_back {net {through_inverters 0}} {
    set inversions 0
    while {1} {
        set driver [cancel_driver $net]
        if {$driver eq ""} {
            return [list $net $inversions {}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_inverters && [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list $net $inversions $inst]
        }
    }
}

proc cancel_require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "cancel: $message"
    }
}

proc cancel_find_net {block name} {
    set net [$block findNet $name]
    cancel_require {$net ne "NULL"} "no net $name"
    return $net
}

# Where a net is driven, in um
proc cancel_driver_place {net} {
    set box [[cancel_driver $net] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Find the nets that the cancel taps, the pin that it takes over and the spare group nearest the request registers.
# Returns a dictionary of nets, pins and instances by role.
proc cancel_find {block} {
    set map [dict create]

    # The pending flag's register and the gate that clears it on a control reset
    set pending [cancel_find_net $block u_ctrl_core.pending]
    set flop [[cancel_driver $pending] getInst]
    cancel_require {[string match sg13g2_sdf* [[$flop getMaster] getName]]} "u_ctrl_core.pending is not driven by a scan flip-flop"
    lassign [cancel_walk_back [[$flop findITerm D] getNet]] - - clear_gate
    cancel_require {[string match sg13g2_nor2_* [[$clear_gate getMaster] getName]]} \
        "the pending flag's D pin is not driven through buffers by a NOR2 but by [$clear_gate getName]"
    dict set map pending_flop $flop
    dict set map clear_gate $clear_gate

    # Find the reset input of that gate, which comes inverted from the control reset synchronizer
    set next_pin ""
    foreach pin {A B} {
        set iterm [$clear_gate findITerm $pin]
        lassign [cancel_walk_back [$iterm getNet] 1] source inversions driver
        if {$driver ne "" && [string match u_config_reset_sync.* [$driver getName]]} {
            cancel_require {$inversions % 2 == 1} "the control reset reaches [$iterm getName /] without inversion"
            dict set map reset_pin $iterm
            dict set map reset_net [$iterm getNet]
            dict set map config_reset $source
        } else {
            set next_pin $iterm
        }
    }
    cancel_require {[dict exists $map reset_pin] && $next_pin ne ""} "no input of [$clear_gate getName] comes from the control reset"

    # The other input is the AND-OR of the arm and the held flag. With an a22oi the arm's pair holds a gate that reads
    # request_wdata[0], and its other input is the write strobe. With an a21oi the arm is a NOR2 of two NANDs, one
    # that reads request_wdata[0] and one whose output is the write strobe, low while a write is served. The strobe
    # is tapped at its gate's own output, ahead of any buffer, whose net has wire in the held layers that the router
    # would draw anew.
    lassign [cancel_walk_back [$next_pin getNet]] - - and_or
    cancel_require {$and_or ne "" && [string match sg13g2_a2\[12\]oi_* [[$and_or getMaster] getName]]} \
        "the pending flag's next state does not come from an AND-OR gate"
    set arm_data [cancel_find_net $block {u_ctrl_core.request_wdata[0]}]
    if {[string match sg13g2_a22oi_* [[$and_or getMaster] getName]]} {
        set strobe_gate $and_or
        set pairs {{A1 A2} {B1 B2}}
        dict set map strobe_low 0
    } else {
        lassign [cancel_walk_back [[$and_or findITerm B1] getNet]] - - strobe_gate
        cancel_require {$strobe_gate ne "" && [string match sg13g2_nor2_* [[$strobe_gate getMaster] getName]]} \
            "the arm of [$and_or getName] does not come from a NOR2"
        set pairs {{A B}}
        dict set map strobe_low 1
        dict set map reset_active [dict get $map reset_net]
    }
    foreach pair $pairs {
        foreach {first second} [list {*}$pair {*}[lreverse $pair]] {
            lassign [cancel_walk_back [[$strobe_gate findITerm $first] getNet]] - - gate
            if {$gate eq ""} {
                continue
            }
            set reads_data 0
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [lindex [cancel_walk_back [$input getNet]] 0] eq $arm_data} {
                    set reads_data 1
                }
            }
            if {$reads_data} {
                lassign [cancel_walk_back [[$strobe_gate findITerm $second] getNet]] strobe - strobe_driver
                cancel_require {![dict get $map strobe_low] || [string match sg13g2_nand* [[$strobe_driver getMaster] getName]]} \
                    "the write strobe of [$strobe_gate getName] does not come from a NAND"
                dict set map write_strobe [expr {[dict get $map strobe_low] ? $strobe : [[$strobe_gate findITerm $second] getNet]}]
            }
        }
    }
    cancel_require {[dict exists $map write_strobe]} "no pair of [$strobe_gate getName] reads request_wdata\[0\]"

    # The request registers, by their RTL names
    foreach {role name} {address_0 {u_ctrl_core.request_addr[0]} address_1 {u_ctrl_core.request_addr[1]}
            address_2 {u_ctrl_core.request_addr[2]} data_1 {u_ctrl_core.request_wdata[1]}} {
        set net [cancel_find_net $block $name]
        cancel_require {[string match sg13g2_sdf* [[[[cancel_driver $net] getInst] getMaster] getName]]} \
            "$name is not driven by a register"
        dict set map $role $net
    }

    # The spare group nearest the request registers
    set x 0.0
    set y 0.0
    foreach role {address_0 address_1 address_2 data_1} {
        lassign [cancel_driver_place [dict get $map $role]] px py
        set x [expr {$x + $px / 4.0}]
        set y [expr {$y + $py / 4.0}]
    }
    set best ""
    set group 0
    foreach anchor $::spare_groups {
        set distance [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
        puts [format "cancel: spare group %d at (%s) is %.0f um from the request registers" $group [join $anchor ", "] $distance]
        if {$best eq "" || $distance < $best} {
            set best $distance
            dict set map group $group
        }
        incr group
    }
    return $map
}

# Spare cells of a group by kind, in name order
proc cancel_spares {block group kind} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match ${::spare_prefix}${group}_${kind}_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort $names] {$block findInst $name}]
}

# The cancel on the spares, as a list of gates {role spare output {pin net_role ...}}. Net roles are the tapped nets
# of cancel_find or the outputs of earlier gates. With a write strobe that is high while a write is served:
#   data_and  = address_1 & data_1           (multiplexer, A0 stays on its tie-low)
#   low_nor   = ~(address_0 | address_2)
#   low_any   = address_0 | address_2
#   data_nand = ~(address_1 & data_1)
#   decode    = address == COMMAND & data_1
#   hold_n    = ~(write_strobe & decode)
#   clear     = reset | cancel, buffered into the reset pin of the flag's clearing gate
# A strobe that is low while a write is served already holds address_2 low and the upper address bits zero, and
# the reset pin's own net (reset_active, high in the control reset) is tapped, so that one NAND serves:
#   data_and  = address_1 & data_1
#   low_write = ~(address_0 | write_strobe)
#   hold_n    = ~(low_write & data_and)
#   cancel    = ~hold_n
#   clear_n   = ~(reset_active | cancel)
#   clear     = ~clear_n, buffered into the reset pin of the flag's clearing gate
proc cancel_gates {block group {strobe_low 0}} {
    lassign [cancel_spares $block $group inv] inv_0 inv_1
    lassign [cancel_spares $block $group nand2] nand_0 nand_1
    lassign [cancel_spares $block $group nor2] nor_0 nor_1
    lassign [cancel_spares $block $group mux2] mux_0
    lassign [cancel_spares $block $group buf] buf_0
    foreach spare [list $inv_0 $inv_1 $nand_0 $nand_1 $nor_0 $nor_1 $mux_0 $buf_0] {
        cancel_require {$spare ne ""} "spare group $group lacks a cell"
    }
    if {$strobe_low} {
        return [list \
            [list data_and $mux_0 X {S address_1 A1 data_1}] \
            [list low_write $nor_0 Y {A address_0 B write_strobe}] \
            [list hold_n $nand_0 Y {A low_write B data_and}] \
            [list cancel $inv_0 Y {A hold_n}] \
            [list clear_n $nor_1 Y {A reset_active B cancel}] \
            [list clear $inv_1 Y {A clear_n}] \
            [list clear_buffered $buf_0 X {A clear}]]
    }
    return [list \
        [list data_and $mux_0 X {S address_1 A1 data_1}] \
        [list low_nor $nor_0 Y {A address_0 B address_2}] \
        [list low_any $inv_0 Y {A low_nor}] \
        [list data_nand $inv_1 Y {A data_and}] \
        [list decode $nor_1 Y {A low_any B data_nand}] \
        [list hold_n $nand_0 Y {A write_strobe B decode}] \
        [list clear $nand_1 Y {A config_reset B hold_n}] \
        [list clear_buffered $buf_0 X {A clear}]]
}
