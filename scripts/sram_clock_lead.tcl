# SRAM clock lead

source flow/common.tcl
source flow/corners.tcl

# Time the routed slice at the slow corner on its extracted wires
set ::clock_tree_built 1
load_corner_stage final $setup_corner
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set block [ord::get_db_block]

# Misses that stand listed, each by its pin and its lead as printed (SRAM_LEAD_LISTED: INSTANCE/PIN:LEAD ...)
set listed [dict create]
if {[info exists ::env(SRAM_LEAD_LISTED)]} {
    foreach entry $::env(SRAM_LEAD_LISTED) {
        if {![regexp {^(.+/[A-Z_]+):([0-9]+\.[0-9]{3})$} $entry -> pin_name figure]} {
            error "sram_clock_lead: listed miss $entry is not INSTANCE/PIN:LEAD"
        }
        dict set listed $pin_name $figure
    }
}

# For each SRAM, compare its clock pins' arrival with the mean arrival at the registers that its outputs feed
set met 0
set misses_listed 0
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
        set pin_name [string map {\\ {}} $name]/$pin
        if {$verdict eq "misses" && [dict exists $listed $pin_name]
                && [dict get $listed $pin_name] eq [format %.3f $lead]} {
            set verdict "misses, listed"
            dict unset listed $pin_name
            incr misses_listed
        }
        puts [format "sram_clock_lead %s %s clock %.3f ns capture %.3f ns lead %.3f ns %s" \
            [string map {\\ {}} $name] $pin $arrival $capture $lead $verdict]
        incr met [expr {$verdict eq "meets"}]
        incr srams
    }
}
puts [format "sram_clock_lead: %d of %d SRAM clock pins meet the lead of %.2f ns" $met $srams $sram_clock_lead]
dict for {pin_name figure} $listed {
    puts "sram_clock_lead: the listed miss of $pin_name at $figure ns does not occur"
}
if {$met + $misses_listed < $srams || [dict size $listed]} {
    puts "SRAM CLOCK LEAD FAIL"
    exit 1
}
if {$misses_listed} {
    puts "SRAM CLOCK LEAD PASS but for $misses_listed listed misses"
} else {
    puts "SRAM CLOCK LEAD PASS"
}
