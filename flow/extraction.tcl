# Extraction at sign-off's corners

# Read the factors unless the level's settings did
if {![info exists extraction_corner_capacitance]} {
    source [expr {[info exists ::extraction_settings] ? $::extraction_settings : "flow/lowpower_extraction.tcl"}]
}

# Extract the loaded layout at the wire values that sign-off takes at one corner (slow: maximum, fast: minimum,
# typ: nominal). The rules' capacitance tables are scaled in a temporary copy, and the via resistance is put
# back after extraction, so that estimates in the same session keep the platform's values.
proc extract_corner {corner} {
    set capacitance [dict get $::extraction_corner_capacitance $corner]
    set resistance [dict get $::extraction_corner_resistance $corner]
    set tech [ord::get_db_tech]

    # Scale the rules, each layer's tables by its own factor
    set factors {}
    dict for {name factor} $::extraction_layer_capacitance {
        dict set factors [[$tech findLayer $name] getRoutingLevel] $factor
    }
    set source [open $::extraction_rules]
    set target [file tempfile rules extraction.rules]
    set scale $capacitance
    set table ""
    while {[gets $source line] >= 0} {
        if {[regexp {^Metal (\d+) (\S+)} $line -> level table]} {
            set scale [expr {$capacitance * ([dict exists $factors $level] ? [dict get $factors $level] : 1.0)}]
        } elseif {[llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling fringe wire_resistance
            if {$table ne "RESOVER"} {
                set coupling [expr {$coupling * $scale}]
                set fringe [expr {$fringe * $scale}]
            }
            set line [list $distance $coupling $fringe [expr {$wire_resistance * $resistance}]]
        }
        puts $target $line
    }
    close $source
    close $target

    # Set the kit's via resistance for the extraction alone
    set kept {}
    dict for {name ohms} $::extraction_cut_resistance {
        set layer [$tech findLayer $name]
        dict set kept $name [$layer getResistance]
        $layer setResistance [expr {$ohms * $resistance}]
    }
    set failed [catch {extract_parasitics -ext_model_file $rules} message]
    dict for {name ohms} $kept {
        [$tech findLayer $name] setResistance $ohms
    }
    file delete $rules
    if {$failed} {
        error $message
    }
    puts [format "extraction: %s corner, capacitance times %.3f, resistance times %.3f" $corner $capacitance $resistance]
}
