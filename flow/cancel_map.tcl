# Swap cancel: mapping on release 1.3's routed slice, before any routing

source flow/common.tcl
source flow/corners.tcl
source flow/cancel_find.tcl
source flow/cancel_edit.tcl

set corner $::env(FLOW_CORNER)
set output $::env(FLOW_OUTPUT)
set start $::env(FLOW_START)
set ::clock_tree_built 1
read_corner_libraries $corner
read_db $start.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]
read_spef ${start}_$corner.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/$output.rpt w]

proc note {line} {
    puts "cancel: $line"
    puts $::report $line
}

# Worst slack of the paths through a pin or net over every path group, max at the slow corner and min at the fast one
set side [expr {$corner eq "fast" ? "min" : "max"}]
proc worst_of {paths} {
    if {![llength $paths]} {
        return "untimed"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [format %.3f $worst]
}

proc worst_through {object} {
    return [worst_of [find_timing_paths -through $object -path_delay $::side -group_path_count 1]]
}

proc worst_to {pin} {
    return [worst_of [find_timing_paths -to $pin -path_delay $::side -group_path_count 1]]
}

# Wire capacitance of the estimate layer, from the platform's wire values
set wire_cap ""
set channel [open $::env(FLOW_RC)]
foreach line [split [read $channel] \n] {
    if {[regexp "set_layer_rc -layer $cancel_wire_layer .*-capacitance (\\S+)" $line -> value]} {
        set wire_cap $value
    }
}
close $channel
cancel_require {$wire_cap ne ""} "$::env(FLOW_RC) gives no capacitance for $cancel_wire_layer"

set map [cancel_find $block]
set group [dict get $map group]
set gates [cancel_gates $block $group [dict get $map strobe_low]]
note "corner $corner, $side paths, wires of $start extracted at this corner"
note "spare group $group, nearest the request registers"

# The tapped nets as they stand
set clear_pin [dict get $map reset_pin]
set flag_pin [[dict get $map pending_flop] findITerm D]
set flag_d [get_pins [$flag_pin getName /]]
note [format "%-14s %-40s %-16s %6s %s" role net driver fanout "worst slack before"]
foreach role [cancel_tapped_roles $map] {
    set net [dict get $map $role]
    set driver [[[cancel_driver $net] getInst] getMaster]
    note [format "%-14s %-40s %-16s %6d %s" $role [$net getName] [$driver getName] [expr {[llength [$net getITerms]] - 1}] \
        [worst_through [get_nets [$net getName]]]]
}
note "pending flag D pin [$flag_pin getName /]: worst slack before [worst_to $flag_d]"
note "clearing gate [[dict get $map clear_gate] getName], reset pin [$clear_pin getName /] on [[$clear_pin getNet] getName]"

# Connect the spares in the netlist only, and give each new connection the wire of its Manhattan length
proc pin_place {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set pins_before [dict create]
foreach role [cancel_tapped_roles $map] {
    set net [dict get $map $role]
    dict set pins_before [$net getName] [lmap iterm [$net getITerms] {pin_place $iterm}]
}
lassign [cancel_connect $block $map $gates] new_nets tapped cuts
foreach gate $gates {
    lassign $gate role spare out_pin inputs
    note [format "gate %-14s %-22s %-16s inputs %s" $role [$spare getName] [[$spare getMaster] getName] $inputs]
}

set total 0.0
foreach net [concat $tapped $new_nets] {
    set name [$net getName]
    set length 0.0
    if {[dict exists $pins_before $name]} {
        set old [dict get $pins_before $name]
        foreach iterm [$net getITerms] {
            lassign [pin_place $iterm] x y
            set nearest ""
            foreach place $old {
                set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set length [expr {$length + $nearest}]
        }
    } else {
        lassign [pin_place [cancel_driver $net]] x0 y0
        foreach iterm [$net getITerms] {
            lassign [pin_place $iterm] x y
            set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
        }
    }
    set_load [expr {$length * $wire_cap}] [get_nets $name]
    set total [expr {$total + $length}]
    note [format "wire %-40s %7.1f um added, %.4f pF" $name $length [expr {$length * $wire_cap}]]
}
note [format "wire in all %.0f um" $total]

# The changed paths after the edit
foreach net [concat $tapped $new_nets] {
    note [format "after %-40s worst slack %s" [$net getName] [worst_through [get_nets [$net getName]]]]
}
note "pending flag D pin: worst slack after [worst_to $flag_d]"
report_checks -to $flag_d -path_delay $side -format full -fields {cap slew fanout} > $build/${output}_flag.rpt
report_checks -through [get_nets cancel_clear_buffered] -path_delay $side -format full -fields {cap slew fanout} \
    >> $build/${output}_flag.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${output}_limits.rpt
note "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
    fanout [sta::max_fanout_violation_count]"
close $report
puts "flow: wrote $build/$output.rpt"
