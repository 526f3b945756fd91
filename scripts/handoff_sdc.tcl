# Budget references of a mode's constraints

source flow/common.tcl
source flow/corners.tcl

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set corners [dict keys $corner_libs]

# Load every corner in one session, so that the register chosen serves all of them
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libs $corner]
    foreach library [dict get $macro_libs $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $build/final.odb
source $::env(FLOW_RC)

# Read the wires before the constraints, because the budgets count from the clock arrival on them. A release
# handed off with each corner's extraction takes those wires here too, so that its references match its views.
set wires $::env(HANDOFF_WIRES)
if {$wires eq "corner"} {
    foreach corner $corners {
        puts "handoff: $mode $corner wires from $build/final_$corner.spef"
        read_spef -corner $corner $build/final_$corner.spef
    }
} elseif {$wires eq "nominal"} {
    read_spef $build/final.spef
} else {
    error "handoff: HANDOFF_WIRES is $wires, not nominal or corner"
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "handoff: $mode constraints read on $build/final.odb at the corners $corners"

# Write each clock's reference register, its clock arrival and the mean arrival at every corner
set file [open $out w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
        error "handoff: $name has no register to count its budgets from"
    }
    set pin [lindex $words 3]
    puts $file "reference $name [get_full_name $pin]"
    foreach corner $corners {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "handoff: no rising arrival of $name at [get_full_name $pin] at the $corner corner"
        }
        set mean [mean_clock_arrival $name $corner]
        set middle [expr {($early + $late) / 2}]
        puts $file [format "arrival %s %s mean %.4f reference %.4f early %.4f late %.4f" $name $corner $mean $middle $early $late]
        puts [format "handoff: %s %s %s reference %s, %.4f ns against a mean of %.4f ns" \
            $mode $corner $name [get_full_name $pin] $middle $mean]
    }
}
close $file
puts "handoff: wrote $out"
