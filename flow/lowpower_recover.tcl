# Power recovery on the routed database, sourced by the ECO at the slow corner ahead of its setup repair

# Recover once, on the stage with the spares; later setup sessions only repair
if {$stage ne $recover_stage} {
    return
}

# Cell area as the floorplan check counts it: the level's own cells over the free rows, fill, taps and macros aside
proc band_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

proc free_row_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} {
                continue
            }
            set other [$blockage getBBox]
            set width [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
            set height [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area - double($width) * $height / $dbu / $dbu}]
            }
        }
    }
    return $area
}

# The recovery may take the cell area down to the routed band's floor, less a reserve
set free_area [free_row_area $block]
set area_start [band_area $block]
set area_floor [expr {[lindex $routed_utilization 0] * $free_area + $recover_area_reserve}]
puts [format "flow: recovery starts at setup WNS %.3f ns, %.0f um2 of cells (%.2f%%), floor %.0f um2 (%.2f%% and %.0f um2 reserve)" \
    [sta::worst_slack -max] $area_start [expr {100.0 * $area_start / $free_area}] $area_floor \
    [expr {100.0 * [lindex $routed_utilization 0]}] $recover_area_reserve]

# Clock leaves first, since their nets switch twice in every cycle. A buffer or inverter of the tree whose loads
# are all register clock pins (no SRAM or tile, whose clock leads are planned) takes the smallest size of its kind that keeps the slew at those pins within the
# aim and the setup floor. Each size is tried and timed.
proc clock_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master] || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load_master [[$iterm getInst] getMaster]
            if {![$load_master isSequential] || [$load_master isBlock]} {
                set leaf 0
                break
            }
            lappend loads $iterm
        }
        if {$leaf && [llength $loads]} {
            lappend leaves [list $inst $loads]
        }
    }
    return $leaves
}

proc worst_load_slew {loads} {
    set worst 0.0
    foreach iterm $loads {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName /]] slew_max])}]
    }
    return $worst
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set db [ord::get_db]
set resized 0
set leaves [clock_leaves $block]
set floor [expr {min([sta::worst_slack -max], $recover_setup_margin)}]
set area [band_area $block]
foreach leaf $leaves {
    lassign $leaf inst loads
    set master [$inst getMaster]
    regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [$master getName] -> kind size
    foreach candidate {1 2 4 8} {
        set smaller [$db findMaster ${kind}_$candidate]
        if {$candidate >= $size || $smaller eq "NULL"} {
            continue
        }
        set saved [expr {[master_area $master] - [master_area $smaller]}]
        if {$area - $saved < $area_floor} {
            continue
        }
        replace_cell [$inst getName] ${kind}_$candidate
        if {[worst_load_slew $loads] <= $recover_clock_slew && [sta::worst_slack -max] >= $floor} {
            set area [expr {$area - $saved}]
            incr resized
            break
        }
        replace_cell [$inst getName] [$master getName]
    }
}
puts [format "flow: %d of %d clock leaves sized down, setup WNS %.3f ns, %.0f um2 of cells" \
    $resized [llength $leaves] [sta::worst_slack -max] [band_area $block]]

# Data paths: every cell on a path with slack is sized down until its paths keep the floor. Cells keep their
# places and the logic its form, so that only sizes change; the spares and their ties are marked dont_touch.
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
}
repair_timing -recover_power 100 -setup_margin $recover_setup_margin -skip_cell_moves -skip_remap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering
set area [band_area $block]
puts [format "flow: data recovery: setup WNS %.3f ns, %.0f um2 of cells" [sta::worst_slack -max] $area]

# Below the area floor, give back the sized-down cells with the least setup slack first, which also widens the
# margin where it is thinnest
if {$area < $area_floor} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] eq [$inst getMaster]} {
            continue
        }
        set slack inf
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set slack [expr {min($slack, [get_property [get_pins [$iterm getName /]] slack_max])}]
            }
        }
        lappend changed [list $inst $slack]
    }
    set restored 0
    foreach entry [lsort -real -index 1 $changed] {
        if {$area >= $area_floor} {
            break
        }
        set inst [lindex $entry 0]
        set before [dict get $masters_before [$inst getName]]
        set area [expr {$area + [master_area $before] - [master_area [$inst getMaster]]}]
        replace_cell [$inst getName] [$before getName]
        incr restored
    }
    puts [format "flow: %d of %d sized-down cells given back for the area floor, setup WNS %.3f ns" $restored \
        [llength $changed] [sta::worst_slack -max]]
}
set area [band_area $block]
puts [format "flow: recovery leaves setup WNS %.3f ns, %.0f um2 of cells (%.2f%%), %.0f um2 recovered" \
    [sta::worst_slack -max] $area [expr {100.0 * $area / $free_area}] [expr {$area_start - $area}]]
