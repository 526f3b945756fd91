# Placement

source flow/common.tcl

load_stage 3_pdn
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Give each tied pin its own tie cell, so that no constant net spans the tile
repair_tie_fanout

global_placement -timing_driven -density $place_density

# Order the scan flops along bands of the placement, turning at each end, and cut the path into equal chains
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * [$block getDbUnitsPerMicron]))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]

# Stitch each chain from its scan_in port to its scan_out port, replacing the tie on scan_out
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $members {
        set inst [lindex $entry 2]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach pin [$tie getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                incr used
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    odb::dbNet_destroy $tied
    puts "flow: chain $chain holds [llength $members] flip-flops"
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
improve_placement

# Reports at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place_limits.rpt
puts "flow: setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"

save_stage 4_place
