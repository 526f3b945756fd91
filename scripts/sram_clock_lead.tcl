# SRAM clock lead

source flow/common.tcl
source flow/corners.tcl

# Time the routed slice at the slow corner on its extracted wires
set ::clock_tree_built 1
load_corner_stage final $setup_corner
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set block [ord::get_db_block]

# For each SRAM, compare its clock pins' arrival with the mean arrival at the registers that its outputs feed
set met 0
set srams 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    set captures {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend captures [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
            }
        }
    }
    if {![llength $captures]} {
        error "sram_clock_lead: no register captures the outputs of $name"
    }
    set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    foreach pin $sram_clock_pins {
        set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
        set lead [expr {$capture - $arrival}]
        set verdict [expr {$lead >= $sram_clock_lead - 1e-6 ? "meets" : "misses"}]
        puts [format "sram_clock_lead %s %s clock %.3f ns capture %.3f ns lead %.3f ns %s" \
            [string map {\\ {}} $name] $pin $arrival $capture $lead $verdict]
        incr met [expr {$verdict eq "meets"}]
        incr srams
    }
}
puts [format "sram_clock_lead: %d of %d SRAM clock pins meet the lead of %.2f ns" $met $srams $sram_clock_lead]
if {$met < $srams} {
    puts "SRAM CLOCK LEAD FAIL"
    exit 1
}
puts "SRAM CLOCK LEAD PASS"
