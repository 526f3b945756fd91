# Slice clock tree, single-port derivative

source flow/common.tcl
source flow/corners.tcl

load_corner_stage 4_place $setup_corner
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net before the tree is built, because the tree builder would put them
# on one tree with the tiles' clock pins, whose insertion delay makes that tree early. The two SRAMs of a tile's
# pair face each other across one channel and share a clock buffer.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    regexp {g_channel\\?\[([0-9]+)\\?\]} [$inst getName] -> channel
    set pair [expr {$channel / 2}]
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        set sram_clock [[lindex [[$iterm getNet] getBTerms] 0] getName]
        $iterm disconnect
        dict lappend sram_clocks $pair $iterm
    }
}
puts "flow: [llength [concat {*}[dict values $sram_clocks]]] SRAM clock pins held off the tree"

# Build the tree through the clock gates; the tiles' clock pins are reached early by the insertion delay of
# their timing views
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none -root_buf $cts_root_buffer -buf_list $cts_buffers
report_cts -out_file $build/5_1_cts_tree.rpt

# Follow a pin of the clock tree back through buffers to its clock port; empty behind a clock gate
proc tree_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $::clock_gate_cells} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# Count the loads of a net
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each pair's SRAM clock pins on the register tree, on the ungated tree net near them whose arrival lets
# a new buffer clock the SRAMs a lead ahead of the registers that capture their outputs. The read path leaves
# no more than a few tenths of a nanosecond, and an early SRAM clock only widens the margins on its inputs.
set tree_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $clock_gate_cells || [loads $net] >= $fanout_limit} {
        continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [tree_root $input] ne $sram_clock} {
        continue
    }
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    lappend tree_nets [list $net [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] [get_property $pin arrival_max_rise]]
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
dict for {pair iterms} $sram_clocks {
    set x 0
    set y 0
    set captures {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                        lappend captures [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
                    }
                }
            }
        }
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set target [expr {[tcl::mathop::+ {*}$captures] / [llength $captures] - $sram_clock_lead - $sram_clock_buffer_delay}]
    set best ""
    set best_cost inf
    foreach entry $tree_nets {
        lassign $entry net net_x net_y arrival
        set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        if {$arrival > $target || $distance > $sram_clock_reach} {
            continue
        }
        set cost [expr {$target - $arrival + $distance / 1000.0}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
            set best_x $net_x
            set best_y $net_y
        }
    }
    # Where no tree net within the reach arrives by the target, the nearest one that does serves, and the wire
    # from the buffer beside it is longer
    if {$best eq ""} {
        set best_distance inf
        foreach entry $tree_nets {
            lassign $entry net net_x net_y arrival
            set distance [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
            if {$arrival <= $target && $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_arrival $arrival
                set best_x $net_x
                set best_y $net_y
            }
        }
        if {$best ne ""} {
            puts [format "flow: no tree net within %.0f um of the SRAMs of pair %d arrives by %.3f ns; the nearest that does stands %.1f um away" \
                $sram_clock_reach $pair $target $best_distance]
        }
    }
    if {$best eq ""} {
        set near [lsort -real -index 1 [lmap entry $tree_nets {
            lassign $entry net net_x net_y arrival
            list [$net getName] [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}] $arrival
        }]]
        foreach entry [lrange $near 0 5] {
            puts [format "flow: tree net %s stands %.1f um from the pins' centre and arrives at %.3f ns" {*}$entry]
        }
        error "flow: no ungated tree net near the SRAMs of pair $pair arrives by [format %.3f $target] ns"
    }
    # Each pair takes a tree net of its own, so that no net goes over the fanout limit with two new buffers
    set tree_nets [lsearch -all -inline -not -index 0 $tree_nets $best]
    foreach iterm $iterms {
        $iterm connect $best
    }
    set pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    # The buffer stands beside the tree net's driver, so that the tree net keeps its load and the buffer
    # drives the wire up the channel
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pins] \
        -location [list [expr {double($best_x) / $dbu}] [expr {double($best_y) / $dbu}]] \
        -buffer_name sram_clock_$pair -net_name sram_clock_$pair
    puts [format "flow: SRAM clocks of pair %d on %s (%.3f ns), their capture registers at %.3f ns" \
        $pair [$best getName] $best_arrival [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]]
}
detailed_placement

# Count port budgets from the tree's mean arrival, so the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Repair slew and load on the new nets, then setup and hold
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check that no clock net drives more than the fanout limit
set widest 0
set widest_net ""
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![sta::is_clock [get_pins [$driver getName /]]]} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
puts "flow: the widest clock net $widest_net has $widest loads"
if {$widest > $fanout_limit} {
    error "flow: clock net $widest_net drives $widest loads, over the limit of $fanout_limit"
}

# Compare the clock arrival at the SRAMs and the tiles with that at the registers
estimate_parasitics -placement
set register_arrivals {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend register_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "flow: register clock arrival %.3f to %.3f ns, mean %.3f ns" \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $mean]
foreach pattern [list "*/[lindex $sram_clock_pins 0]" */core_clk] {
    set arrivals [lmap pin [get_pins -hierarchical $pattern] {get_property $pin arrival_max_rise}]
    puts [format "flow: %s arrival %.3f to %.3f ns" $pattern [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Protect the tiles' inputs from antennas. The abstract carries each input's gate area and the diffusion of the
# diode that the tile puts beside it, so the antenna check and its repair on the global routes see the whole
# net. An input that lacks either gets a diode beside it here. Nets that a tile drives need nothing here: the
# abstract gives their drivers no diffusion, so the check judges the top's gates on them without it.
set diode [[ord::get_db] findMaster $diode_cell]
set protected 0
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]]
                && [llength [$mterm getDiffArea]]} {
            incr protected
            continue
        }
        set box [$iterm getBBox]
        set protection [odb::dbInst_create $block $diode "tile_pin_diode_[incr diodes]"]
        [$protection findITerm A] connect $net
        $protection setLocation [$box xCenter] [$box yCenter]
        $protection setPlacementStatus PLACED
        set_dont_touch [$protection getName]
    }
}
if {$diodes} {
    global_connect
    detailed_placement
    check_placement -verbose
}
puts "flow: $protected tile inputs carry their own diode in the abstract, $diodes got one beside them"

# Reports
report_design_area
report_clock_skew > $build/5_1_cts_skew.rpt
report_corner 5_1_cts $setup_corner

save_stage 5_1_cts
