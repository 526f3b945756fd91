# Output ports with nets of their own: an ECO on the routed database
#
# A scan chain that ends on a register which also drives an output port puts both ports on one net. Port
# buffering and setup repair then split that net so that one port's buffer is fed from the other port's net, and
# the first port's delay comes to depend on the load that the chip puts on the second. A timing view cannot
# carry such a dependence: it gives the first port a second clock arc that assumes the heaviest load on the
# other port (release 1.6: ctl_rdata[30] behind scan_out[7], 3.06 ns against 1.40 ns). Here every gate input on
# an output port's net whose fan-out reaches another output port moves to the input net of the buffer that
# drives the port, which carries the same logic value, and both nets are routed again.

source flow/common.tcl
source flow/corners.tcl

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set output $::env(FLOW_OUTPUT)
set ::clock_tree_built 1
load_corner_stage $stage $corner
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Output ports other than the supplies
proc output_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] ne "NULL"} {
            lappend ports $bterm
        }
    }
    return $ports
}

# Output ports that a gate input reaches through combinational cells, up to registers, latches and blocks
proc ports_reached {iterm} {
    set reached {}
    set seen [dict create]
    set pending [list [$iterm getInst]]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set master [$inst getMaster]
        if {[dict exists $seen [$inst getName]] || [$master isBlock] || [$master isSequential]} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            set net [$out getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend reached [$bterm getName]
                }
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend pending [$load getInst]
                }
            }
        }
    }
    return [lsort -unique $reached]
}

# Gate inputs on each output port's net that reach another output port: {port net iterm reached}
proc coupled_inputs {block} {
    set found {}
    foreach bterm [output_ports $block] {
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set others [lsearch -all -inline -not -exact [ports_reached $iterm] [$bterm getName]]
            if {[llength $others]} {
                lappend found [list [$bterm getName] $net $iterm $others]
            }
        }
    }
    return $found
}

set coupled [coupled_inputs $block]
puts "flow: $output: [llength $coupled] gate inputs on an output port's net reach another output port"

# Move each to the input net of the port's buffer. A port driven by anything but a buffer stops the stage, since
# moving its loads would change their logic value.
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
set changes {}
set rerouted [dict create]
foreach entry $coupled {
    lassign $entry port net iterm others
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "flow: $port is not driven by a buffer, so [$iterm getName /] cannot move ahead of it"
    }
    set source [[[$driver getInst] findITerm A] getNet]
    if {$source eq "NULL"} {
        error "flow: the buffer [[$driver getInst] getName] of $port has no input net"
    }
    $iterm disconnect
    $iterm connect $source
    puts "flow: $output: [$iterm getName /] (to [join $others {, }]) moves from $port's net [$net getName]\
        to [$source getName], ahead of [[$driver getInst] getName]"
    lappend changes "$corner reconnected [$iterm getName /] [$net getName] [$source getName]"
    dict set rerouted [$net getName] $net
    dict set rerouted [$source getName] $source
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changes "$corner rerouted $name"
}
global_route -end_incremental

set left [coupled_inputs $block]
if {[llength $left]} {
    error "flow: $output: [llength $left] gate inputs on an output port's net still reach another output port"
}

# Route the nets whose pins changed, and stop on any violation that the router leaves
if {[llength $changes]} {
    detailed_route -output_drc $build/${output}_drc.rpt -bottom_routing_layer $bottom_routing_layer \
        -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    puts "flow: $output router DRC count $violations"
    if {$violations} {
        error "flow: the port ECO's route left $violations violations, listed in $build/${output}_drc.rpt"
    }
} else {
    puts "flow: $output has nothing to route"
}
puts "flow: [check_antennas -report_file $build/${output}_antennas.rpt] antenna violations"

# List this stage's changes after those of the earlier ECO sessions
set listed {}
set earlier $build/${stage}_changes.rpt
if {[file exists $earlier]} {
    set channel [open $earlier]
    foreach line [split [read $channel] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend listed $line
        }
    }
    close $channel
}
set channel [open $build/${output}_changes.rpt w]
puts $channel "# ECO changes up to $output, by corner, generated by flow/eco.tcl and flow/port_nets.tcl"
foreach line [concat $listed $changes] {
    puts $channel $line
}
close $channel
puts "flow: $output port nets: [llength $coupled] gate inputs moved, [dict size $rerouted] nets rerouted"

save_stage $output
