# Timing corners

# Each session loads one corner. The port budgets count from a register near the mean clock arrival,
# and with several corners loaded that register is chosen for all of them together, which moved
# the output budget of the slow corner by 0.18 ns.
set corner_libs [dict create \
    slow $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ $cell_liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $cell_liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]

# Setup repair runs at the slow corner, hold repair in a session of its own at the fast one
set setup_corner slow

# Extraction rules of the kit's OpenROAD platform, beside its wire values
set extraction_rules [file join [file dirname $::env(FLOW_RC)] rcx_patterns.rules]

# Read the cells' Liberty file of one corner and, at a level with macros, theirs. A missing macro view
# stops the stage, because every path through that macro would go untimed.
proc read_corner_libraries {corner} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_liberty [dict get $::corner_libs $corner]
    if {![info exists ::macro_libs]} {
        return
    }
    foreach lib [dict get $::macro_libs $corner] {
        if {![file exists $lib]} {
            error "flow: the $corner view $lib is missing"
        }
        read_liberty $lib
    }
}

# Read a stage with the Liberty files of one corner
proc load_corner_stage {name corner} {
    read_corner_libraries $corner
    read_db $::build/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::env(FLOW_RC)
}

# Print setup and hold, and write the worst paths and the limit violations
proc report_corner {stage corner} {
    puts [format "flow: %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::build/${stage}_${corner}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${stage}_${corner}_limits.rpt
    puts "flow: $stage $corner limit violations: slew [sta::max_slew_violation_count],\
        capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}
