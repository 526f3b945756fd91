# Slice scan flop swap

source flow/common.tcl

# Swap before the power grid is built, since on this kit the swap is known to crash afterwards
read_libraries
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins [dict create {*}$scan_twins]
set scan_masters [dict values $twins]

# Rebuild each flip-flop as its scan twin under the same name, with the same nets and SCE on scan_en.
# SRAMs and tiles are left alone: the tiles bring their own chains.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master getName] in [concat $scan_masters $clock_gate_cells]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $twins [$master getName]]} {
        error "flow: $name is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster [dict get $twins [$master getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# Stop on any flip-flop left without scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$master getName] in $clock_gate_cells} {
        continue
    }
    if {[$master getName] in $scan_masters} {
        incr scan
    } else {
        incr plain
    }
}
puts "flow: $swapped flip-flops swapped, $scan scan flip-flops, $plain without scan"
if {$plain} {
    error "flow: $plain flip-flops have no scan"
}

save_stage 2_scan
