# Slice floorplan, single-port derivative

source flow/common.tcl

# Read the cells, the macro views and the netlist
read_libraries
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get $macro_libs slow] {
    read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $design_name
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the reset synchronizers' test-mode bypass cells whole through every repair, so that no rebuilt gate
# joins a raw reset port with a synchronized reset
set bypass_cells [get_cells -hierarchical *reset_sync.u_bypass]
if {[llength $bypass_cells] != $reset_bypass_count} {
    error "flow: [llength $bypass_cells] reset bypass cells found, $reset_bypass_count expected"
}
set_dont_touch $bypass_cells
puts "flow: [llength $bypass_cells] reset bypass cells kept from repair"

# Find the macros by their masters, SRAMs by channel and tiles by their number
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $sram_master} {
        if {![regexp {g_channel\[([0-9]+)\]\.u_channel\.u_ram\.} $name -> channel]} {
            error "flow: SRAM $name has no channel in its name"
        }
        dict set srams $channel $inst
    } elseif {$master eq $tile_master} {
        if {![regexp {^u_tile([0-9]+)$} $name -> number]} {
            error "flow: tile $name has no number in its name"
        }
        dict set tiles $number $inst
    }
}
puts "flow: [dict size $srams] SRAMs and [dict size $tiles] tiles found"
if {[dict size $srams] != 2 * [dict size $tiles] || [dict size $tiles] != [llength $pair_of_tile]} {
    error "flow: each tile needs a pair of SRAMs and a place for it"
}

# Rows, sites and the tile's outline
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tile_master_db [$db findMaster $tile_master]
set tile_width [expr {double([$tile_master_db getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master_db getHeight]) / $dbu}]

# Width: the west channel, the two SRAM columns either side of the spine, and the east channel
proc on_track {value} {
    expr {ceil($value / $::track_pitch_x - 1e-6) * $::track_pitch_x}
}
set core_x0 $core_margin_x
set west_x [on_track [expr {$core_x0 + $west_channel}]]
set east_x [on_track [expr {$west_x + $sram_width + $spine}]]
set block_x1 [expr {$east_x + $sram_width}]
set core_x1 [on_track [expr {$block_x1 + $east_channel}]]
set die_width [expr {$core_x1 + $core_margin_x}]

# Tiles 1 and 2 stand either side of the spine's middle, and the row steps out from there at the tile pitch
set spine_middle [expr {($west_x + $sram_width + $east_x) / 2}]
set tile_pitch [on_track [expr {$tile_width + $tile_channel}]]
set tile2_x [on_track [expr {$spine_middle + ($tile_pitch - $tile_width) / 2}]]
set tile_x {}
for {set number 0} {$number < [dict size $tiles]} {incr number} {
    lappend tile_x [expr {$tile2_x + ($number - 2) * $tile_pitch}]
}
if {[lindex $tile_x 0] < $core_x0 || [lindex $tile_x end] + $tile_width > $core_x1} {
    error "flow: the tile row does not fit between the core's edges"
}

# Height: the south strip, the tile row, the channel over it, two rows of pairs and the north strip
proc to_grid {value} {
    expr {round($value * 200) / 200.0}
}
set core_y0 $core_margin_y
set tile_y [expr {$core_y0 + $south_strip_rows * $row_height}]
set block_y0 [to_grid [expr {$tile_y + $tile_height + $over_tile_channel}]]
set pair_pitch [expr {2 * $sram_height + $sram_channel + $sram_gap}]
set block_y1 [expr {$block_y0 + 2 * $pair_pitch - $sram_gap}]
set rows [expr {int(ceil(($block_y1 + $north_strip - $core_y0) / $row_height - 1e-6))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "flow: SRAM block %.2f x %.2f um with a spine of %.2f um, tile row %.2f um wide, south strip %d rows" \
    [expr {$block_x1 - $west_x}] [expr {$block_y1 - $block_y0}] [expr {$east_x - $west_x - $sram_width}] \
    [expr {[lindex $tile_x end] + $tile_width - [lindex $tile_x 0]}] $south_strip_rows]
puts [format "flow: die %.2f x %.2f um (%.3f mm2, aspect %.2f), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $site_name

# Tracks on the cells' grid, and TopMetal1 tracks at its width plus spacing
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set top_track_offset [expr {$top_track_pitch / 2}]
make_tracks TopMetal1 -x_offset $top_track_offset -x_pitch $top_track_pitch -y_offset $top_track_offset -y_pitch $top_track_pitch
set_routing_layers -signal $signal_layers -clock $signal_layers

# SRAM pairs: tile n's pair holds SRAM 2n below, mirrored (MX) with its pins north, and SRAM 2n+1 above, R0 with
# its pins south, so that both pin edges face the pair's channel
for {set number 0} {$number < [dict size $tiles]} {incr number} {
    lassign [lindex $pair_of_tile $number] column level
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$block_y0 + ($level eq "upper" ? $pair_pitch : 0.0)}]
    place_macro -macro_name [[dict get $srams [expr {2 * $number}]] getName] -location [list $x $y] -orientation MX -exact
    place_macro -macro_name [[dict get $srams [expr {2 * $number + 1}]] getName] \
        -location [list $x [expr {$y + $sram_height + $sram_channel}]] -orientation R0 -exact
}

# Tile row, R0, tile 0 at the west end, the cascade running east
dict for {number tile} $tiles {
    place_macro -macro_name [$tile getName] -location [list [lindex $tile_x $number] $tile_y] -orientation R0 -exact
}

# Fix every macro and check that each stands on the manufacturing grid and that each SRAM's pins face its channel
set grid [[$db getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "flow: [$inst getName] lies off the manufacturing grid"
    }
}
dict for {channel inst} $srams {
    set box [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pin_y [[$iterm getBBox] yCenter]
        }
    }
    set facing [expr {$channel % 2 ? [$box yMin] : [$box yMax]}]
    set away [expr {max(abs([tcl::mathfunc::min {*}$pin_y] - $facing), abs([tcl::mathfunc::max {*}$pin_y] - $facing))}]
    if {$away > 1 * $dbu} {
        error "flow: pins of [$inst getName] lie up to [expr {double($away) / $dbu}] um from its channel edge"
    }
}
puts "flow: every SRAM pin lies on its channel edge"

# Cut the rows under and around the macros, and keep cells out of the channels between tiles, which carry the
# cascade straight east. A cell there could leave only through the channel's narrow ends, and the first global route
# with cells there failed for it (run 44).
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
for {set number 1} {$number < [dict size $tiles]} {incr number} {
    set west_box [[dict get $tiles [expr {$number - 1}]] getBBox]
    set east_box [[dict get $tiles $number] getBBox]
    create_blockage -region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
        [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]]
}

# Close the gaps between rows of pairs to wires below Metal5. A gap is only the SRAMs' spacing, and the global
# router would otherwise take it for a narrow channel.
set tech [$db getTech]
set sram_boxes [lmap inst [dict values $srams] {$inst getBBox}]
set closed 0
foreach box $sram_boxes {
    foreach other $sram_boxes {
        set gap_y [expr {[$other yMin] - [$box yMax]}]
        if {$gap_y > 0 && $gap_y < $sram_channel * $dbu / 2 && [$other xMin] == [$box xMin]} {
            foreach layer {Metal1 Metal2 Metal3 Metal4} {
                odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMax] [$box xMax] [$other yMin]
            }
            incr closed
        }
    }
}
puts "flow: $closed gaps between rows closed below Metal5"

# Place a row of pins on an edge, from a first point on the tracks, at a pitch of whole tracks
proc place_pin_row {names edge layer first tracks} {
    set vertical [expr {$edge in {north south}}]
    set track [expr {$vertical ? $::track_pitch_x : $::track_pitch_y}]
    set position [expr {round($first / $track) * $track}]
    foreach name $names {
        if {$vertical} {
            set location [list $position [expr {$edge eq "north" ? $::die_height : 0.0}]]
        } else {
            set location [list [expr {$edge eq "east" ? $::die_width : 0.0}] $position]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $tracks * $track}]
    }
    return $position
}

# South, west end: upstream partial sums
set psum_step [expr {$psum_pin_tracks * $track_pitch_x}]
set psi [concat [bus_ports psi_valid*] [bus_ports psi_beam*] [bus_ports psi_data*]]
place_pin_row $psi south $south_layer [expr {$core_x0 + $psum_step}] $psum_pin_tracks

# South: the vector, centred on the tile row, under the feeder that sends each tile its samples north
set vector [concat smp_valid smp_sync [bus_ports smp_subband*] [bus_ports smp_data*]]
set sample_step [expr {$sample_pin_tracks * $track_pitch_x}]
set row_middle [expr {([lindex $tile_x 0] + [lindex $tile_x end] + $tile_width) / 2}]
place_pin_row $vector south $south_layer [expr {$row_middle - [llength $vector] * $sample_step / 2}] $sample_pin_tracks

# South, east end: partial sums to the downstream slice
set pso [concat [bus_ports pso_valid*] [bus_ports pso_beam*] [bus_ports pso_data*]]
place_pin_row $pso south $south_layer [expr {$core_x1 - [llength $pso] * $psum_step}] $psum_pin_tracks

# West: clock, reset, control and test going north from the south end of the edge
set west [concat core_clk core_rst_n ctrl_clk ctrl_rst_n ctl_req ctl_we [bus_ports ctl_addr*] [bus_ports ctl_wdata*] \
    ctl_ack ctl_err [bus_ports ctl_rdata*] scan_en test_mode [bus_ports scan_in*] [bus_ports scan_out*]]
set last [place_pin_row $west west $west_layer [expr {$core_y0 + $track_pitch_y}] $west_pin_tracks]
puts [format "flow: west pins from %.2f to %.2f um, the south strip ends at %.2f um" [expr {$core_y0 + $track_pitch_y}] \
    [expr {$last - $west_pin_tracks * $track_pitch_y}] [expr {$tile_y - $macro_halo_y}]]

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
