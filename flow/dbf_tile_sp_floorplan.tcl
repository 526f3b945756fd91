# Tile floorplan, single-port derivative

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

# Find the site
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Take the fewest whole rows at which the core for the routed area fits the tile's share, then size the width
set routed_area [expr {$cell_area * $area_growth / $target_utilization}]
set core_width_max [expr {floor(($tile_width_max - 2 * $core_margin_x) / $site_width) * $site_width}]
set rows [expr {int(ceil($routed_area / $core_width_max / $row_height - 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($routed_area / $core_height / $site_width) * $site_width}]
set die_width [expr {ceil(($core_width + 2 * $core_margin_x) / $width_step) * $width_step}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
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

# Find the spans of the Metal4 pairs that the power grid will draw: pdngen puts the first stripe's centre at the
# offset from the core's west edge
set metal4_spans {}
set x [expr {$core_margin_x + $metal4_offset - $metal4_width / 2}]
while {$x < $core_margin_x + $core_width} {
    lappend metal4_spans [list $x [expr {$x + 2 * $metal4_width + $metal4_spacing}]]
    set x [expr {$x + $metal4_pitch}]
}

# Place a row of pins along one edge in bit order, one every few tracks from a start point, and return the end
proc place_pin_run {names edge layer start tracks} {
    set step [expr {$tracks * ($edge in {north south} ? $::track_pitch_x : $::track_pitch_y)}]
    set position $start
    foreach name $names {
        if {$edge in {north south}} {
            set x [expr {round($position / $::track_pitch_x) * $::track_pitch_x}]
            set y [expr {$edge eq "north" ? $::die_height : 0.0}]
            # A Metal4 pin under a Metal4 pair would leave the router no way into the core
            foreach span $::metal4_spans {
                if {$layer eq "Metal4" && $x > [lindex $span 0] - 1.0 && $x < [lindex $span 1] + 1.0} {
                    error "flow: pin $name at x $x um lies under the Metal4 pair at [lindex $span 0] um"
                }
            }
        } else {
            set x [expr {$edge eq "east" ? $::die_width : 0.0}]
            set y [expr {round($position / $::track_pitch_y) * $::track_pitch_y}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    return $position
}

# Give the start that centres a run of pins on a point
proc centred_start {names centre tracks pitch} {
    return [expr {$centre - 0.5 * $tracks * $pitch * ([llength $names] - 1)}]
}

# West and east: the cascade in bit order from the south, each output at the height of its input
set psum_in [concat [bus_ports psum_in_valid*] [bus_ports psum_in_beam*] [bus_ports psum_in_data*]]
set psum_out [concat [bus_ports psum_out_valid*] [bus_ports psum_out_beam*] [bus_ports psum_out_data*]]
set psum_start [centred_start $psum_in [expr {$die_height / 2}] $psum_pin_tracks $track_pitch_y]
place_pin_run $psum_in west $psum_layer $psum_start $psum_pin_tracks
place_pin_run $psum_out east $psum_layer $psum_start $psum_pin_tracks

# North: the weights in bit order from the west end
place_pin_run [bus_ports weight_data*] north $weight_layer $weight_start $weight_pin_tracks

# South: the samples west of the middle, the clock, reset and test group east of it
set samples [concat sample_load [bus_ports sample_data*]]
set control [concat [bus_ports scan_in*] scan_en test_mode core_clk rst_n [bus_ports scan_out*]]
place_pin_run $samples south $sample_layer \
    [centred_start $samples [expr {$sample_centre * $die_width}] $sample_pin_tracks $track_pitch_x] $sample_pin_tracks
place_pin_run $control south $control_layer \
    [centred_start $control [expr {$control_centre * $die_width}] $control_pin_tracks $track_pitch_x] $control_pin_tracks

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
