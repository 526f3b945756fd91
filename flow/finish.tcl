# Fill and final database

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage 8_eco $setup_corner
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill the gaps with plain filler cells, since the decap cells break Metal1 spacing (M1.b) next to some cells
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Count fill, diodes and the rest
set counts [dict create fill 0 diode 0 logic 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -glob $fill_cells $master] >= 0} {
        dict incr counts fill
    } elseif {$master eq $diode_cell} {
        dict incr counts diode
    } else {
        dict incr counts logic
    }
}
puts "flow: [dict get $counts logic] cells, [dict get $counts diode] diodes, [dict get $counts fill] fill cells"

# Write the database before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "flow: wrote $build/final.odb, final.def and final.v"

# Write the abstract for the parent level, with every layer up to the top one blocked over the block
write_abstract_lef -bloat_occupied_layers $build/$design_name.lef
puts "flow: wrote $build/$design_name.lef"

# Extract the layout for the timing reports of each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
report_design_area

# Write a copy of the netlist without the scan outputs, which the equivalence check leaves out
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $fill_cells $build/final_equivalence.v
