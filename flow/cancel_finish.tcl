# Final database of the swap cancel

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage 8_cancel $setup_corner
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep release 1.3's fill, since no cell moved
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "flow: wrote $build/final.odb, final.def and final.v"

# Write a copy of the netlist without the scan outputs, which the equivalence check leaves out
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $fill_cells $build/final_equivalence.v
