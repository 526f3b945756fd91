# Global route

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corner_stage 5_cts $setup_corner
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Put a diode beside each input pin when the level is a block, because the parent's wire to the pin
# joins this net in the GDS, while the block's abstract tells the parent nothing of the gates behind it
if {$port_diodes} {
    set diode [[ord::get_db] findMaster $diode_cell]
    set core [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$diode getWidth])}]
        set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$diode getHeight])}]
        set inst [odb::dbInst_create $block $diode "port_diode_[incr count]"]
        [$inst findITerm A] connect [$bterm getNet]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set_dont_touch [$inst getName]
    }
    puts "flow: $count port diodes"
    global_connect
    detailed_placement
}

# Route on Metal2 to the top layer, with the capacity cut that keeps Metal2 and Metal3 from crowding
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Repair timing on the global routes, and update the routes of what moved
estimate_parasitics -global_routing
report_corner 6_1_groute_first $setup_corner
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Route every net again from scratch, so that the figures below are those of the final routes. The router
# stops with an error where the routes need more tracks than the layers have. Where they only exceed the
# capacity left by the adjustments above, and free tracks remain for detailed routing, it ends normally and
# lists those edges in the congestion report, so their sum is printed and allowed.
set congestion_report $build/6_1_groute_congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    error "flow: the global routes overflow the routing tracks ($message), see $congestion_report"
}
set excess 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {match count} [regexp -all -inline {congestion:([0-9]+)} [read $channel]] {
        incr excess $count
    }
    close $channel
}
puts "flow: global route overflow 0, $excess tracks over the adjusted capacity with free tracks left"

# Repair antennas on the final routes, then count what is left
set diodes [repair_antennas $diode_cell -ratio_margin $antenna_margin]
puts "flow: $diodes antenna diodes"
puts "flow: [check_antennas -report_file $build/6_1_groute_antennas.rpt] antenna violations left on global routes"

# Reports
estimate_parasitics -global_routing
report_design_area
report_corner 6_1_groute $setup_corner

save_stage 6_1_groute
