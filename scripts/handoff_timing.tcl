# Read-back of the hand-off timing views

source flow/common.tcl
source flow/corners.tcl

set views $::env(HANDOFF_VIEWS)
set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set prefix "handoff timing $view $mode $corner"

# Load a routed netlist with its parasitics, or the slice's own timing view inside a wrapper
read_lef $tech_lef
read_lef $cell_lef
read_liberty [dict get $corner_libs $corner]
if {$view eq "netlist"} {
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach library [dict get $macro_libs $corner] {
        read_liberty $library
    }
    read_verilog $views/dbf_slice.v
    link_design dbf_slice
    read_spef $views/dbf_slice_$corner.spef
} elseif {$view eq "tile"} {
    read_verilog $views/dbf_tile.v
    link_design dbf_tile
    read_spef $views/dbf_tile_$corner.spef
} else {
    read_lef $views/dbf_slice.lef
    read_liberty $views/dbf_slice_$corner.lib
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design dbf_slice_boundary
    if {[get_property [get_cells u_slice] ref_name] ne "dbf_slice"} {
        error "handoff: the wrapper holds no dbf_slice"
    }
}
puts "$prefix loaded [llength [get_cells *]] instances"

# Count the driven nets without parasitics
if {$view ne "liberty"} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr missing
        }
    }
    puts "$prefix unannotated $missing"
}
if {$view eq "tile"} {
    puts "$prefix done"
    exit 0
}

# Constraints of the mode
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "$prefix clocks [lmap clock [all_clocks] {get_name $clock}]"

# Gaps in the constraints, one line each
with_output_to_variable gaps {check_setup -verbose}
set gap_count 0
foreach line [split $gaps "\n"] {
    if {[string trim $line] ne ""} {
        puts "$prefix gap [string trim $line]"
        incr gap_count
    }
}
puts "$prefix gaps $gap_count"

puts [format "%s wns setup %.3f hold %.3f" $prefix [sta::worst_slack -max] [sta::worst_slack -min]]

# Worst setup and hold slack of each port and bus, with the clock of its budget
set groups [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} base
    dict lappend groups $base $port
}
foreach base [lsort [dict keys $groups]] {
    set ports [dict get $groups $base]
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set results {}
    foreach delay {max min} {
        set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            lappend results none none
            continue
        }
        set end [lindex $ends 0]
        set point [expr {$direction eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
        set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
        lappend results [format %.3f [get_property $end slack]] [expr {[llength $clock] ? [get_name $clock] : "none"}]
    }
    lassign $results setup setup_clock hold hold_clock
    puts "$prefix port $base $direction [llength $ports] setup $setup $setup_clock hold $hold $hold_clock"
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(HANDOFF_OUT)_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(HANDOFF_OUT)_hold.rpt
puts "$prefix done"
