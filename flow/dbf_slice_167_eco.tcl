# Grade changes ahead of the timing ECO's repair

# Mean clock arrival at the registers that capture an SRAM's outputs
proc capture_arrival {sram} {
    set arrivals {}
    foreach sram_output [$sram getITerms] {
        if {![$sram_output isOutputSignal] || [$sram_output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$sram_output getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend arrivals [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
            }
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

proc output_arrival {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
}

# Move each pair's SRAM clock buffer up the tree, one buffer level at a time, until its SRAMs lead their capture
# registers by the grade's aim. A level up adds that buffer's delay to the lead. The SRAM clock buffer then stands
# beside its new driver, as the clock tree stage placed it, and drives the longer wire itself; the margin covers
# that wire. A tree net with no load to spare is passed over for the one above it.
set sram_lead_margin 0.05
foreach buffer [lsort [lmap inst [$block getInsts] {expr {[string match sram_clock_* [$inst getName]] ? $inst : [continue]}}]] {
    set input [$buffer findITerm A]
    set load [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
        expr {[[[$iterm getInst] getMaster] getName] eq $sram_master ? $iterm : [continue]}}] 0]
    set sram [$load getInst]
    set lead [expr {[capture_arrival $sram] - [get_property [get_pins [$sram getName]/[[$load getMTerm] getName]] arrival_max_rise]}]
    set levels 0
    set driver [[$input getNet] getFirstOutput]
    set gained 0.0
    while {$lead + $gained < $sram_clock_lead + $sram_lead_margin
            || ($levels && [net_loads [$driver getNet]] >= $fanout_limit)} {
        set tree_buffer [$driver getInst]
        set parent_input [$tree_buffer findITerm A]
        if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} {
            error "flow: the SRAM clock buffer [$buffer getName] reaches the clock port at a lead of [format %.3f [expr {$lead + $gained}]] ns"
        }
        set parent_driver [[$parent_input getNet] getFirstOutput]
        if {$parent_driver eq "NULL" || [[[$parent_driver getInst] getMaster] getName] in $clock_gate_cells} {
            error "flow: the tree above [$buffer getName] has no ungated buffer left"
        }
        set gained [expr {$gained + [output_arrival $tree_buffer] - [output_arrival [$parent_driver getInst]]}]
        set driver $parent_driver
        incr levels
    }
    if {$levels} {
        $input disconnect
        $input connect [$driver getNet]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
    }
    puts [format "flow: %s lead %.3f ns, %d tree levels up for about %.3f ns more" [$buffer getName] $lead $levels $gained]
}

# Pull the late registers of the listed classes to the logic that drives them. A long wire to each left a chain of
# repeaters between that logic and the register: take the chain out and set the register beside the driver, then
# legalize. The repair that follows buffers what still needs it.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc data_driver {iterm} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return $driver
    }
    return [lindex [$net getBTerms] 0]
}

proc object_centre {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
    } else {
        set box [[$object getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pull_registers {}
foreach path_end [find_timing_paths -path_delay max -slack_max $eco_pull_slack -group_path_count 1000 -endpoint_path_count 1] {
    set end_name [get_full_name [[$path_end pin] instance]]
    foreach pattern $eco_pull_registers {
        if {[string match $pattern $end_name]} {
            lappend pull_registers $end_name
            break
        }
    }
}

# The repeater chain in front of each register, back to the first gate
set chains [dict create]
foreach name $pull_registers {
    set chain {}
    set driver [data_driver [[$block findInst $name] findITerm D]]
    while {![string match *dbBTerm* $driver] && [is_repeater [$driver getInst]] && [net_loads [$driver getNet]] == 1} {
        lappend chain [[$driver getInst] getName]
        set driver [data_driver [[$driver getInst] findITerm A]]
    }
    dict set chains $name $chain
}
set removed_repeaters [concat {*}[dict values $chains]]
puts "flow: [llength $pull_registers] late registers to pull, [llength $removed_repeaters] repeaters in front of them"
if {[llength $removed_repeaters]} {
    remove_buffers {*}$removed_repeaters
}

# Each register a row above its driver, then legal places for both
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name $pull_registers {
    set inst [$block findInst $name]
    lassign [object_centre [data_driver [$inst findITerm D]]] x y
    $inst setLocation $x [expr {$y + $site_height}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach name $pull_registers {
    set inst [$block findInst $name]
    lassign [object_centre [data_driver [$inst findITerm D]]] x y
    lassign [$inst getLocation] inst_x inst_y
    puts [format "flow: %s stands %.1f um from its data driver, %d repeaters taken out" $name \
        [expr {double(abs($inst_x - $x) + abs($inst_y - $y)) / [$block getDbUnitsPerMicron]}] [llength [dict get $chains $name]]]
}

# Repair slew and load on the moved registers' nets alone, because the router's repair_design also rebuffers nets
# into the tiles that break no limit. With every other net held, the ECO's own call finds nothing left to do.
set pulled_nets [dict create]
foreach name $pull_registers {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set pulled_nets [$net getName] 1
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${output}_prepare_limits.rpt
if {[dict size $pulled_nets]} {
    set held_nets [lmap net [$block getNets] {
        expr {[dict exists $pulled_nets [$net getName]] || [$net getSigType] in {POWER GROUND} ? [continue] : [$net getName]}}]
    set_dont_touch $held_nets
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    unset_dont_touch $held_nets
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${output}_prepare_limits_after.rpt
    puts "flow: slew, load and fanout repaired on [dict size $pulled_nets] nets of the pulled registers"
}
