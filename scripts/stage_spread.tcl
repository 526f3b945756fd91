# Stage spread of the multiply-add pipeline

source flow/common.tcl

read_libraries
if {[file extension $::env(FLOW_DATABASE)] eq ".def"} {
    read_def $::env(FLOW_DATABASE)
} else {
    read_db $::env(FLOW_DATABASE)
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
estimate_parasitics -placement

# Collect the registers of each stage by name
set block [ord::get_db_block]
set stages {}
foreach {stage patterns} $pipeline_registers {
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        puts "stage_spread: no register matches stage $stage"
        puts "STAGE SPREAD FAIL"
        exit 2
    }
    lappend stages $stage [get_cells $names]
}

# Time each stage as the period that its worst path needs
set period [get_property [get_clocks core_clk] period]
set times {}
set previous {}
foreach {stage cells} $stages {
    if {[llength $previous]} {
        lassign $previous from_stage from_cells
        set ends [find_timing_paths -from $from_cells -to $cells -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            puts "stage_spread: no path from $from_stage to $stage"
            puts "STAGE SPREAD FAIL"
            exit 2
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        set needed [expr {$period - $slack}]
        lappend times $needed
        puts [format "stage %s_to_%s %.3f ns" $from_stage $stage $needed]
    }
    set previous [list $stage $cells]
}

set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
puts [format "stage_spread_ns %.3f" $spread]
puts [format "stage_spread_limit_ns %.3f" $stage_spread_limit]
if {$spread >= $stage_spread_limit} {
    puts "STAGE SPREAD FAIL"
    exit 1
}
puts "STAGE SPREAD PASS"
