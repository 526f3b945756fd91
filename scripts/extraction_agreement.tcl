# Extraction agreement with sign-off

source flow/common.tcl
source flow/corners.tcl
source flow/extraction.tcl

set corner $::env(EXTRACTION_CORNER)
set signoff_spef $::env(EXTRACTION_SIGNOFF_SPEF)
set side [expr {$corner eq "fast" ? "min" : "max"}]
if {![file exists $signoff_spef]} {
    puts "extraction: sign-off's parasitics $signoff_spef are missing"
    puts "EXTRACTION AGREEMENT FAIL"
    exit 1
}

# Load the layout at the corner
set ::clock_tree_built 1
read_corner_libraries $corner
read_db $::env(FLOW_DATABASE)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]

# Slack of every endpoint on a set of parasitics
proc endpoint_slacks {side} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

# Time the flow's extraction
extract_corner $corner
set flow_spef $build/extraction_agreement_$corner.spef
write_spef $flow_spef
read_spef $flow_spef
set flow_slacks [endpoint_slacks $side]
puts [format "extraction: flow's %s worst slack %.3f ns on %d endpoints" $side [sta::worst_slack -$side] [dict size $flow_slacks]]

# Time sign-off's parasitics of the same layout
read_spef $signoff_spef
set signoff_slacks [endpoint_slacks $side]
puts [format "extraction: sign-off's %s worst slack %.3f ns on %d endpoints" $side [sta::worst_slack -$side] [dict size $signoff_slacks]]

# Compare the worst paths by endpoint
set worst [lrange [lsort -real -stride 2 -index 1 $signoff_slacks] 0 [expr {2 * $extraction_agreement_paths - 1}]]
if {[llength $worst] < 2 * $extraction_agreement_paths} {
    puts "extraction: sign-off's parasitics gave [expr {[llength $worst] / 2}] paths, $extraction_agreement_paths asked for"
    puts "EXTRACTION AGREEMENT FAIL"
    exit 1
}
set outside 0
set largest 0.0
puts [format "extraction: %-56s %9s %9s %9s" endpoint sign-off flow difference]
foreach {endpoint signoff_slack} $worst {
    if {![dict exists $flow_slacks $endpoint]} {
        puts "extraction: $endpoint has no path on the flow's extraction"
        incr outside
        continue
    }
    set difference [expr {[dict get $flow_slacks $endpoint] - $signoff_slack}]
    set largest [expr {max($largest, abs($difference))}]
    set mark ""
    if {abs($difference) > $extraction_agreement_tolerance} {
        set mark " outside"
        incr outside
    }
    puts [format "extraction: %-56s %9.3f %9.3f %+9.3f%s" $endpoint $signoff_slack [dict get $flow_slacks $endpoint] \
        $difference $mark]
}
puts [format "extraction: %s corner, %d of %d paths outside %.3f ns, largest difference %.3f ns" $corner $outside \
    $extraction_agreement_paths $extraction_agreement_tolerance $largest]
if {$outside} {
    puts "EXTRACTION AGREEMENT FAIL"
    exit 1
}
puts "EXTRACTION AGREEMENT PASS"
