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
