# Slice placement, single-port derivative

source flow/common.tcl

# Read the cells, the macros' slow views, the power grid and the constraints
read_libraries
foreach lib [dict get $macro_libs slow] {
    read_liberty $lib
}
read_db $build/3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each tied pin its own tie cell, so that no constant net spans the slice
repair_tie_fanout

# Put a buffer on each input port that meets a gate, so that no port drives logic directly. Ports that meet
# only registers, delay cells and diodes are left as they are, and the buffers are kept through repair.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in [concat $clock_ports $unbuffered_ports]} {
        continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set kept [expr {[$master isBlock] || [$master isSequential]}]
        foreach pattern $port_buffer_skip {
            set kept [expr {$kept || [string match $pattern [$master getName]]}]
        }
        incr gates [expr {!$kept}]
    }
    if {$gates} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        incr buffered
    }
}
puts "flow: $buffered input ports that meet a gate buffered"

# Leave the cascade nets between neighbouring tiles as they are: each runs 14 um straight east across its
# channel, and a miss on it belongs to the tiles' own budgets
set cascade {}
foreach net [$block getNets] {
    set tiles_on_net 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
            incr tiles_on_net
        }
    }
    if {$tiles_on_net == 2 && [llength [$net getITerms]] == 2} {
        lappend cascade [$net getName]
    }
}
set_dont_touch [get_nets $cascade]
puts "flow: [llength $cascade] cascade nets between tiles left untouched"

# Place the registers that each SRAM output feeds in the channel beside its pin, the pin register in the row
# next to the SRAM and the control read's capture register in the row beyond, and hold them there while the rest is
# placed, because the SRAM's clock-to-output leaves well under a nanosecond of the cycle. A mirrored SRAM has its
# pins on its north edge and an unturned one on its south edge.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_y0 [[$block getCoreArea] yMin]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set pin_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set facing_north [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        if {![llength $loads] || [llength $loads] > 2} {
            continue
        }
        set sequential 1
        foreach register $loads {
            set sequential [expr {$sequential && [[$register getMaster] isSequential]}]
        }
        if {!$sequential} {
            continue
        }
        set loads [lsort -command {apply {{a b} {expr {[string match *port_rdata* [$a getName]] - [string match *port_rdata* [$b getName]]}}}} $loads]
        set pin [$iterm getBBox]
        set depth 0
        foreach register $loads {
            set width [[$register getMaster] getWidth]
            set x [expr {([$pin xCenter] - $width / 2) / $site_width * $site_width}]
            if {$facing_north} {
                set y [expr {$core_y0 + ([$pin yMax] + $halo_y - $core_y0 + $row_height - 1) / $row_height * $row_height + $depth * $row_height}]
            } else {
                set y [expr {$core_y0 + ([$pin yMin] - $halo_y - $core_y0) / $row_height * $row_height - (1 + $depth) * $row_height}]
            }
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend pin_registers $register
            incr depth
        }
    }
}
puts "flow: [llength $pin_registers] SRAM output registers placed at their pins"

global_placement -timing_driven -density $place_density
foreach register $pin_registers {
    $register setPlacementStatus PLACED
}

# Follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flip-flops of the slice by clock, with their places
set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set entry [list flop $inst $x $y]
    switch [clock_port [$inst findITerm CLK]] {
        core_clk {lappend core_flops $entry}
        ctrl_clk {lappend control_flops $entry}
        default {error "flow: [$inst getName] has no clock from a clock port"}
    }
}

# Each tile chain enters and leaves at the tile's scan pins, and is taken whole
set tile_entries {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
        lappend tile_entries [list tile [list $inst $chain] [$box xCenter] [$box yCenter]]
    }
}
set tile_entries [lsort -integer -index 3 $tile_entries]

# Share the tile chains over the core chains as evenly as they go, and fill each chain with top flip-flops,
# taken west to east, to the same length
set core_chains [expr {$scan_chains - 1}]
set total [expr {[llength $tile_entries] * $tile_chain_length + [llength $core_flops]}]
set core_flops [lsort -integer -index 2 $core_flops]
set chains {}
set next_tile 0
set next_flop 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set tiles_here [expr {($chain + 1) * [llength $tile_entries] / $core_chains - $chain * [llength $tile_entries] / $core_chains}]
    set length [expr {($chain + 1) * $total / $core_chains - $chain * $total / $core_chains}]
    set flops_here [expr {$length - $tiles_here * $tile_chain_length}]
    if {$flops_here < 0} {
        error "flow: core chain $chain takes more tile chains than its length"
    }
    set members [concat [lrange $tile_entries $next_tile [expr {$next_tile + $tiles_here - 1}]] \
        [lrange $core_flops $next_flop [expr {$next_flop + $flops_here - 1}]]]
    incr next_tile $tiles_here
    incr next_flop $flops_here
    dict set chains $chain $members
}
dict set chains $control_chain $control_flops

# Order a chain as a nearest-neighbour walk from its scan_in pin
proc walk {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance inf
        set index 0
        foreach member $members {
            set distance [expr {abs([lindex $member 2] - $x) + abs([lindex $member 3] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set member [lindex $members $best]
        lappend order $member
        set members [lreplace $members $best $best]
        set x [lindex $member 2]
        set y [lindex $member 3]
    }
    return $order
}

# Drop a tie and its net from a pin that the chain takes over
proc free_tied {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Give an output pin a net of its own if it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Gate a tile's scan input with the scan enable beside its pin, south of the tile. The RTL ties the input low,
# and the gate keeps it low outside scan shift, so the tile's inputs stay equal to the RTL's there.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_gate_master [[ord::get_db] findMaster $tile_scan_gate]
proc gate_scan_input {net input name} {
    set gate [odb::dbInst_create [ord::get_db_block] $::scan_gate_master $name]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $::scan_enable
    set gated [odb::dbNet_create [ord::get_db_block] "${name}_out"]
    [$gate findITerm X] connect $gated
    set box [$input getBBox]
    set tile_box [[$input getInst] getBBox]
    $gate setLocation [expr {[$box xCenter] - [[$gate getMaster] getWidth] / 2}] \
        [expr {[$tile_box yMin] - [[$gate getMaster] getHeight] - round(2 * $::macro_halo_y * $::dbu)}]
    $gate setPlacementStatus PLACED
    return $gated
}

# Stitch each chain from its scan_in port through its members to its scan_out port
dict for {chain members} $chains {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set box [$port_in getBBox]
    set members [walk $members [$box xCenter] [$box yCenter]]

    # End the chain on anything but a synchronizer's first stage
    set last [lindex $members end]
    set before [lindex $members end-1]
    foreach pattern $synchronizer_first_stages {
        if {[lindex $last 0] eq "flop" && [string match $pattern [[lindex $last 1] getName]]} {
            set members [lreplace $members end-1 end $last $before]
        }
    }

    set previous [$port_in getNet]
    set count 0
    foreach member $members {
        lassign $member kind object
        if {$kind eq "flop"} {
            [$object findITerm SCD] connect $previous
            set previous [output_net [$object findITerm Q] "scan_${chain}_$count"]
            incr count
        } else {
            lassign $object tile tile_chain
            set input [$tile findITerm "scan_in\[$tile_chain\]"]
            set tied [$input getNet]
            $input disconnect
            if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
                free_tied $tied
            }
            $input connect [gate_scan_input $previous $input "scan_gate_${chain}_$count"]
            set previous [output_net [$tile findITerm "scan_out\[$tile_chain\]"] "scan_${chain}_$count"]
            incr count $tile_chain_length
        }
    }
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port_out getNet]
    $port_out disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        free_tied $tied
    }
    $port_out connect $previous
    puts "flow: chain $chain holds $count flip-flops in [llength $members] segments, ending at\
        [[lindex $members end 1 0] getName]"
}

# Repair slew, load and fanout (the scan enable gets its buffer tree here)
estimate_parasitics -placement
repair_design

# Give every signal port that still meets a register, a gate or a scan pin a buffer of its own, outputs too.
# Release 1.0's slice got one on such ports from hold repair alone, which the derivative's shorter paths need less.
set skipped_masters [concat $port_buffer_skip sg13g2_antennanp]
proc is_buffer {master} {
    foreach pattern $::skipped_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}
set port_buffers_added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set bare 0
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [[$iterm getInst] getMaster]]} {
                set bare 1
            }
        }
    } else {
        set driver [$net getFirstOutput]
        set bare [expr {$driver ne "NULL" && ![is_buffer [[$driver getInst] getMaster]]}]
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        incr port_buffers_added
    }
}
puts "flow: $port_buffers_added more ports buffered after stitching and repair"
detailed_placement
check_placement -verbose
improve_placement

# Repair setup on the placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Measure how far the SRAM output registers stand from the pins that feed them
set farthest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set box [[$load getInst] getBBox]
                set distance [expr {double(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / $dbu}]
                set farthest [expr {max($farthest, $distance)}]
            }
        }
    }
}
puts [format "flow: the farthest load of an SRAM output stands %.1f um from its pin" $farthest]

# Reports at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place_limits.rpt
puts "flow: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"

save_stage 4_place
