# Floorplan

source flow/common.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design_name
read_sdc $::env(FLOW_SDC)

# Sum the synthesis area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for the routed area at the target utilization
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set rows [expr {int(round($cell_area * $area_growth / $target_utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "flow: synthesis area %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
    $cell_area $core_width $core_height $rows $die_width $die_height]
puts [format "flow: utilization %.1f%% now, %.1f%% planned once routed" \
    [expr {100 * $cell_area / $core_width / $core_height}] [expr {100 * $cell_area * $area_growth / $core_width / $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site_name

# Tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place a row of pins centred on a point of one edge, on tracks
proc place_pin_row {names edge layer centre tracks} {
    set step [expr {$tracks * ($edge in {north south} ? $::track_pitch_x : $::track_pitch_y)}]
    set first [expr {$centre - 0.5 * $step * ([llength $names] - 1)}]
    foreach name $names {
        if {$edge in {north south}} {
            set x [expr {round($first / $::track_pitch_x) * $::track_pitch_x}]
            set y [expr {$edge eq "north" ? $::die_height : 0.0}]
        } else {
            set x [expr {$edge eq "east" ? $::die_width : 0.0}]
            set y [expr {round($first / $::track_pitch_y) * $::track_pitch_y}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set first [expr {$first + $step}]
    }
}

# West: each weight slot in its gap between the Metal5 straps
proc strap_gap_centre {gap} {
    expr {$::core_margin_y + $::metal5_offset + $::metal5_width / 2.0 + ($gap + 0.5) * $::metal5_pitch / 2.0}
}
set weight_bits [bus_ports weight_data*]
set group [expr {[llength $weight_bits] / [llength $weight_gaps]}]
set start 0
foreach gap $weight_gaps {
    place_pin_row [lrange $weight_bits $start [expr {$start + $group - 1}]] west $weight_layer [strap_gap_centre $gap] \
        $weight_pin_tracks
    incr start $group
}

# West: the samples in the middle, between the weight slots, the load first, then the clock, reset and test
# group below them
set samples [concat sample_load [bus_ports sample_data*]]
set sample_centre [expr {$die_height / 2}]
place_pin_row $samples west $sample_layer $sample_centre $sample_pin_tracks
set control [concat [bus_ports scan_in*] scan_en test_mode core_clk rst_n [bus_ports scan_out*]]
set sample_span [expr {[llength $samples] * $sample_pin_tracks * $track_pitch_y}]
set control_span [expr {[llength $control] * $control_pin_tracks * $track_pitch_y}]
place_pin_row $control west $control_layer [expr {$sample_centre - ($sample_span + $control_span) / 2 - 2.0}] \
    $control_pin_tracks

# South and north: the cascade in bit order, each output above its input
set psum_in [concat [bus_ports psum_in_valid*] [bus_ports psum_in_beam*] [bus_ports psum_in_data*]]
set psum_out [concat [bus_ports psum_out_valid*] [bus_ports psum_out_beam*] [bus_ports psum_out_data*]]
place_pin_row $psum_in south $psum_layer [expr {$psum_centre * $die_width}] $psum_pin_tracks
place_pin_row $psum_out north $psum_layer [expr {$psum_centre * $die_width}] $psum_pin_tracks

# Stop on any port left without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "flow: ports without a pin: $unplaced"
}
puts "flow: [llength [$block getBTerms]] pins placed"

save_stage 2_floorplan
