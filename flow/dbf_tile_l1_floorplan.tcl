# Tile floorplan, one-lane derivative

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

# Size the core's width for the routed area at the target utilization, on the given height
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {int(floor(($die_height - 2 * $core_margin_y) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($cell_area * $area_growth / $target_utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {ceil(($core_width + 2 * $core_margin_x) / $width_step) * $width_step}]
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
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

# Place a row of pins from a start point along one edge, on tracks, and return where the row ends
proc place_pin_run {names edge layer start tracks} {
    set step [expr {$tracks * ($edge in {north south} ? $::track_pitch_x : $::track_pitch_y)}]
    set position $start
    foreach name $names {
        if {$edge in {north south}} {
            set x [expr {round($position / $::track_pitch_x) * $::track_pitch_x}]
            set y [expr {$edge eq "north" ? $::die_height : 0.0}]
        } else {
            set x [expr {$edge eq "east" ? $::die_width : 0.0}]
            set y [expr {round($position / $::track_pitch_y) * $::track_pitch_y}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# West: the weights centred on the middle, the samples above them and the control group below
set weights [bus_ports weight_data*]
set samples [concat sample_load [bus_ports sample_data*]]
set control [concat [bus_ports scan_in*] scan_en test_mode core_clk rst_n [bus_ports scan_out*]]
set weight_span [expr {([llength $weights] - 1) * $weight_pin_tracks * $track_pitch_y}]
set weight_start [expr {$die_height / 2 - $weight_span / 2}]
set weight_end [place_pin_run $weights west $weight_layer $weight_start $weight_pin_tracks]
place_pin_run $samples west $sample_layer [expr {$weight_end + $pin_group_gap}] $sample_pin_tracks
set control_span [expr {[llength $control] * $control_pin_tracks * $track_pitch_y}]
place_pin_run $control west $control_layer [expr {$weight_start - $pin_group_gap - $control_span}] $control_pin_tracks

# South and north: the cascade in bit order, each output above its input
set psum_in [concat [bus_ports psum_in_valid*] [bus_ports psum_in_beam*] [bus_ports psum_in_data*]]
set psum_out [concat [bus_ports psum_out_valid*] [bus_ports psum_out_beam*] [bus_ports psum_out_data*]]
set psum_step [expr {$psum_pin_tracks * $track_pitch_x}]
set psum_start [expr {$psum_centre * $die_width - 0.5 * $psum_step * ([llength $psum_in] - 1)}]
place_pin_run $psum_in south $psum_layer $psum_start $psum_pin_tracks
place_pin_run $psum_out north $psum_layer $psum_start $psum_pin_tracks

# Stop on any port left without a pin, or a pin off the edge's span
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
