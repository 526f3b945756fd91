# Power by unit and class

# A level's routed database, with the typical parasitics and the workload's activity from the run folder of a
# sign-off power check; the table goes to POWER_TABLE. With POWER_SPEF set to "placement", the wires are the
# placement estimate of the platform's wire values in POWER_RC, which serves a database that is not routed yet.
set run $::env(POWER_RUN)
set table_file $::env(POWER_TABLE)
set long_net_um [expr {[info exists ::env(POWER_LONG_NET_UM)] ? $::env(POWER_LONG_NET_UM) : 150.0}]
set liberty_files [split $::env(POWER_LIBERTY)]
set database $::env(POWER_DATABASE)
set parasitics [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : "$run/parasitics/typ_1p20V_25C.spef"}]
set estimate [expr {$parasitics eq "placement"}]
if {$estimate} {
    set parasitics $::env(POWER_RC)
}
foreach path [list $database $parasitics $run/activity/activity.tcl $run/power/ports.sdc {*}$liberty_files] {
    if {![file exists $path]} {
        error "power_classes: $path is missing"
    }
}

# Read the design, its wires and its activity
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $database
if {$estimate} {
    source $parasitics
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# Take each pin's and port's toggle rate (per second) and duty from the activity file
set channel [open $run/activity/activity.tcl]
set rates [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        dict set rates [subst -nocommands -novariables $name] [list $rate $duty]
    }
}
close $channel
if {![dict size $rates]} {
    error "power_classes: no activity in $run/activity/activity.tcl"
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $rates $name]} {
        lassign [dict get $rates $name] rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $rates $name]} {
        lassign [dict get $rates $name] rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "power_classes: [dict size $rates] activities read, $annotated pins and ports annotated"
set block [ord::get_db_block]
puts "power_classes: read $database with [llength [$block getInsts]] instances"

# Find the clock network from the clock ports through buffers, inverters and clock gates
proc is_sequential {master} {
    return [regexp {^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dlh|dll|sdfbbp|dfbbp)} $master]
}
proc is_clock_cell {master} {
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]
}
set clock_cells [dict create]
set pending {}
foreach port {core_clk ctrl_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
        lappend pending [$bterm getNet]
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![is_clock_cell $master] || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        # A clock gate's enable input is data, so only its clock pin leads on
        if {[regexp {lgcp} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "power_classes: [dict size $clock_cells] cells on the clock trees"

# Name each unit by the first level of an instance's hierarchy; a cell that repair or synthesis named
# without one takes the unit of a load, else of a driver
proc unit_of_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?)\.} $name -> unit]} {
        return [regsub {\[[0-9]+\]} $unit {[]}]
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[[0-9]+\])+(\$|$)} $name -> unit]} {
        return $unit
    }
    return ""
}
set unit [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        continue
    }
    set name [unit_of_name [$inst getName]]
    if {[$inst isBlock]} {
        set name [expr {[string match *sram* [$inst getName]] ? "sram" : "[$inst getName]"}]
    }
    dict set unit [$inst getName] $name
}
for {set round 0} {$round < 40} {incr round} {
    set named 0
    dict for {inst_name name} $unit {
        if {$name ne ""} {
            continue
        }
        set inst [$block findInst $inst_name]
        set found ""
        foreach direction {output input} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {($direction eq "output") != [$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {$other_name ne $inst_name && [dict exists $unit $other_name] && [dict get $unit $other_name] ne ""} {
                        set found [dict get $unit $other_name]
                        break
                    }
                }
                if {$found eq "" && [llength [$net getBTerms]]} {
                    set found "ports"
                }
                if {$found ne ""} {
                    break
                }
            }
            if {$found ne ""} {
                break
            }
        }
        if {$found ne ""} {
            dict set unit $inst_name $found
            incr named
        }
    }
    if {!$named} {
        break
    }
}

# Time the registers' clock pins alone: with their data pins still, a flip-flop's power is that of its clock
set scene [sta::cmd_scene]
set power [dict create]
foreach inst [$block getInsts] {
    dict set power [$inst getName] [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 3]
}
set registers [lmap inst [$block getInsts] {
    if {![is_sequential [[$inst getMaster] getName]]} continue
    set inst
}]
foreach inst $registers {
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
        if {[get_property $pin lib_pin_name] ni {CLK RESET_B}} {
            set_power_activity -pins $pin -density 0 -duty 0
        }
    }
}
set clock_only [dict create]
foreach inst $registers {
    dict set clock_only [$inst getName] [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 3]
}

# Write each instance with its class, unit, area and power
set channel [open $table_file w]
puts $channel "instance\tmaster\tunit\tclass\tarea_um2\ttotal_w\tclock_pin_w\tnet_um"
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $power $name] || ![dict exists $unit $name]} {
        continue
    }
    set total [dict get $power $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set length 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            set length [expr {max($length, [[[$iterm getNet] getWire] getLength] / double($dbu))}]
        }
    }
    set clock_pin 0.0
    if {[$inst isBlock]} {
        set class macro
    } elseif {[dict exists $clock_cells $name]} {
        set class clock_tree
    } elseif {[is_sequential $master_name]} {
        set class register
        set clock_pin [dict get $clock_only $name]
    } elseif {$length > $long_net_um} {
        set class long_net
    } else {
        set class logic
    }
    set unit_name [dict get $unit $name]
    if {$unit_name eq ""} {
        set unit_name "unnamed"
    }
    puts $channel [join [list $name $master_name $unit_name $class [format %.3f $area] $total $clock_pin [format %.1f $length]] \t]
}
close $channel
puts "power_classes: wrote $table_file"
