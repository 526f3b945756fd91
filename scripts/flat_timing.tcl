# Flat timing across the tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_spef $::env(FLAT_TOP_SPEF)
set blocks $::env(FLAT_BLOCKS)
set block_spefs $::env(FLAT_BLOCK_SPEFS)
set prefix "flat $mode $corner"

# Refuse to start on a missing input
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $top_spef [dict values $block_spefs] $::env(FLOW_SDC)]
foreach file $inputs {
    if {![file readable $file]} {
        puts "flat: $file is missing"
        exit 1
    }
}
file mkdir $out

# Read one corner's Liberty and link the levels with their hierarchy
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)
foreach block $blocks {
    if {![llength [get_cells -quiet $block]]} {
        puts "flat: the design has no instance $block"
        exit 1
    }
}

# Read the top's parasitics, then each tile's under its instance
read_spef $top_spef
dict for {block spef} $block_spefs {
    read_spef -path $block $spef
}

# Count the drivers that have loads but no parasitics, by instance. Buffers left without a net in repair
# have no parasitics either, and are not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [dict create top 0]
foreach block $blocks {
    dict set missing $block 0
}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
    }
    set owner top
    foreach block $blocks {
        if {[string match "$block/*" $name]} {
            set owner $block
        }
    }
    dict incr missing $owner
}
set unannotated 0
dict for {owner count} $missing {
    puts "$prefix unannotated $owner $count"
    incr unannotated $count
}
if {$unannotated} {
    puts "flat: $unannotated driven nets have no parasitics"
    exit 1
}

# Constraints of the mode on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "%s setup_wns %.3f tns %.3f hold_wns %.3f hold_tns %.3f" $prefix $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 5 -digits 3 -format full_clock_expanded > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -format full_clock_expanded > $out/${mode}_${corner}_hold.rpt

if {![llength $blocks]} {
    exit 0
}

# Sort the registers and macros into the top and each tile. Ports are left to each level's own budgets.
set block_registers [dict create]
set top_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set owner top
    foreach block $blocks {
        if {[string match "$block/*" $name]} {
            set owner $block
        }
    }
    if {$owner eq "top"} {
        lappend top_registers $cell
    } else {
        dict lappend block_registers $owner $cell
    }
}
foreach block $blocks {
    if {![dict exists $block_registers $block]} {
        puts "flat: $block holds no register"
        exit 1
    }
}
set tile_registers [concat {*}[dict values $block_registers]]

# Worst slack of the paths between two groups, appended to the section's report; empty if there are none
proc section_slack {delay from to report} {
    with_output_to_variable text [list report_checks -path_delay $delay -from $from -to $to -group_path_count 5 -digits 3 \
        -format full_clock_expanded]
    set file [open $report a]
    puts $file $text
    close $file
    set worst ""
    foreach {match slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Report each kind of crossing at setup and hold; a kind with no path prints none
proc report_section {name pairs} {
    foreach delay {max min} check {setup hold} {
        set report $::out/${::mode}_${::corner}_${name}_$check.rpt
        close [open $report w]
        set worst ""
        foreach {from to} $pairs {
            set slack [section_slack $delay $from $to $report]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set result($check) none
        } else {
            set result($check) [format %.3f $worst]
        }
    }
    puts "$::prefix $name setup $result(setup) hold $result(hold)"
}

report_section top_to_tile [list $top_registers $tile_registers]
set pairs {}
foreach block $blocks {
    set others {}
    foreach other $blocks {
        if {$other ne $block} {
            lappend others {*}[dict get $block_registers $other]
        }
    }
    if {[llength $others]} {
        lappend pairs [dict get $block_registers $block] $others
    }
}
report_section tile_to_tile $pairs
report_section tile_to_top [list $tile_registers $top_registers]
