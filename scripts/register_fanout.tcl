# Register fanout

source flow/common.tcl

read_libraries
if {[file extension $::env(FLOW_DATABASE)] eq ".def"} {
    read_def $::env(FLOW_DATABASE)
} else {
    read_db $::env(FLOW_DATABASE)
}

# Count the loads on every output of each datapath register
set patterns [concat {*}[dict values $pipeline_registers]]
set block [ord::get_db_block]
set registers 0
set largest -1
set worst ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] in $clock_gate_cells} {
        continue
    }
    set name [$inst getName]
    set datapath 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set datapath 1
        }
    }
    if {!$datapath} {
        continue
    }
    incr registers
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $largest} {
            set largest $loads
            set worst "$name/[[$iterm getMTerm] getName]"
        }
    }
}

if {!$registers} {
    puts "register_fanout: no datapath register found"
    puts "REGISTER FANOUT FAIL"
    exit 2
}
puts "register_fanout: $registers datapath registers, the most loads on $worst"
puts "register_fanout_loads $largest"
if {$largest > $register_fanout_limit} {
    puts "REGISTER FANOUT FAIL"
    exit 1
}
puts "REGISTER FANOUT PASS"
