# Slice floorplan, one-lane derivative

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

# Find the macros by their masters, SRAMs by pair and side, tiles by their number
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $sram_master} {
        if {![regexp {g_channel\[([0-9]+)\]\.u_channel\.u_ram_(west|east)} $name -> pair side]} {
            error "flow: SRAM $name has no channel and side in its name"
        }
        dict set srams $pair $side $inst
    } elseif {$master eq $tile_master} {
        if {![regexp {^u_tile([0-9]+)$} $name -> number]} {
            error "flow: tile $name has no number in its name"
        }
        dict set tiles $number $inst
    }
}
set pairs [dict size $srams]
puts "flow: $pairs SRAM pairs and [dict size $tiles] tiles found"
if {$pairs != 2 * [dict size $tiles] || [dict size $tiles] != $rows_of_pairs} {
    error "flow: each tile needs two SRAM pairs, and each its row"
}

# Rows and sites
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tile_master_db [$db findMaster $tile_master]
set tile_real_width [expr {double([$tile_master_db getWidth]) / $dbu}]
set tile_real_height [expr {double([$tile_master_db getHeight]) / $dbu}]
if {abs($tile_real_height - $tile_height) > 0.01} {
    error "flow: the tile's view is [format %.2f $tile_real_height] um tall, the plan [format %.2f $tile_height] um"
}

# Width: the west column, the spine, the east column, the west channel, the tile column and the east channel
proc on_track {value} {
    expr {ceil($value / $::track_pitch_x - 1e-6) * $::track_pitch_x}
}
set core_x0 $core_margin_x
set west_x [expr {$core_x0 + $west_margin}]
set east_x [on_track [expr {$west_x + $sram_width + $spine}]]
set block_x1 [expr {$east_x + $sram_width}]
set tile_x [on_track [expr {$block_x1 + $west_channel}]]
set core_x1 [on_track [expr {$tile_x + $tile_real_width + $east_channel}]]
set die_width [expr {$core_x1 + $core_margin_x}]

# Height: the south strip, then the rows of pairs and the tile column with the strip above it. Each tile's
# middle stands at the height of its row's channel.
set core_y0 $core_margin_y
set block_y0 [expr {$core_y0 + $south_strip_rows * $row_height}]
set block_height [expr {$rows_of_pairs * $row_pitch - $sram_gap}]
proc to_grid {value} {
    expr {round($value * 200) / 200.0}
}
set tile_offset [to_grid [expr {$sram_height + $sram_channel / 2 - $tile_real_height / 2}]]
set column_top [expr {$block_y0 + ($rows_of_pairs - 1) * $row_pitch + $tile_offset + $tile_real_height + $north_strip}]
set rows [expr {int(ceil((max($block_y0 + $block_height, $column_top) - $core_y0) / $row_height - 1e-6))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "flow: SRAM block %.2f x %.2f um with a spine of %.2f um, tile column %.2f um wide, south strip %d rows" \
    [expr {$block_x1 - $west_x}] $block_height [expr {$east_x - $west_x - $sram_width}] $tile_real_width $south_strip_rows]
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

# SRAM block: pair p holds SRAM 2p below, mirrored (MX) with its pins north, and SRAM 2p+1 above, R0 with its
# pins south, so that both pin edges face the pair's channel. Pair 2n stands in the west column and pair 2n+1 in
# the east column, both in row n.
for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$pair % 2 ? $east_x : $west_x}]
    set y [expr {$block_y0 + ($pair / 2) * $row_pitch}]
    place_macro -macro_name [[dict get $srams $pair west] getName] -location [list $x $y] -orientation MX -exact
    place_macro -macro_name [[dict get $srams $pair east] getName] \
        -location [list $x [expr {$y + $sram_height + $sram_channel}]] -orientation R0 -exact
}

# Tile column, R0, tile 0 at the south, the cascade running north
dict for {number tile} $tiles {
    place_macro -macro_name [$tile getName] -location [list $tile_x [expr {$block_y0 + $number * $row_pitch + $tile_offset}]] \
        -orientation R0 -exact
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
dict for {pair sides} $srams {
    foreach side {west east} {
        set inst [dict get $sides $side]
        set box [$inst getBBox]
        set pin_y {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend pin_y [[$iterm getBBox] yCenter]
            }
        }
        set facing [expr {$side eq "west" ? [$box yMax] : [$box yMin]}]
        set away [expr {max(abs([tcl::mathfunc::min {*}$pin_y] - $facing), abs([tcl::mathfunc::max {*}$pin_y] - $facing))}]
        if {$away > 1 * $dbu} {
            error "flow: pins of [$inst getName] lie up to [expr {double($away) / $dbu}] um from its channel edge"
        }
    }
}
puts "flow: every SRAM pin lies on its channel edge"

# Cut the rows under and around the macros, and keep cells out from under the cascade, where it runs straight
# up across the channels between tiles. The rest of those channels takes cells.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
for {set number 1} {$number < [dict size $tiles]} {incr number} {
    set south_tile [dict get $tiles [expr {$number - 1}]]
    set xs {}
    foreach iterm [$south_tile getITerms] {
        if {[string match psum_out_* [[$iterm getMTerm] getName]]} {
            lappend xs [[$iterm getBBox] xCenter]
        }
    }
    set south_box [$south_tile getBBox]
    set north_box [[dict get $tiles $number] getBBox]
    create_blockage -region [list [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu - $cascade_margin}] \
        [expr {double([$south_box yMax]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu + $cascade_margin}] \
        [expr {double([$north_box yMin]) / $dbu}]]
}

# Close the gaps between rows of pairs to wires below Metal5. A gap is only the SRAMs' spacing, and the global
# router would otherwise take it for a narrow channel.
set tech [$db getTech]
set sram_boxes [lmap inst [concat {*}[lmap sides [dict values $srams] {dict values $sides}]] {$inst getBBox}]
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

# South: the vector, centred below the west channel, where the feeder sends the samples north
set vector [concat smp_valid smp_sync [bus_ports smp_subband*] [bus_ports smp_data*]]
set sample_step [expr {$sample_pin_tracks * $track_pitch_x}]
set west_channel_centre [expr {($block_x1 + $tile_x) / 2}]
place_pin_row $vector south $south_layer [expr {$west_channel_centre - [llength $vector] * $sample_step / 2}] \
    $sample_pin_tracks

# South, east end: partial sums to the downstream slice
set pso [concat [bus_ports pso_valid*] [bus_ports pso_beam*] [bus_ports pso_data*]]
place_pin_row $pso south $south_layer [expr {$core_x1 - [llength $pso] * $psum_step}] $psum_pin_tracks

# West: clock, reset, control and test going north from the south end of the edge
set west [concat core_clk core_rst_n ctrl_clk ctrl_rst_n ctl_req ctl_we [bus_ports ctl_addr*] [bus_ports ctl_wdata*] \
    ctl_ack ctl_err [bus_ports ctl_rdata*] scan_en test_mode [bus_ports scan_in*] [bus_ports scan_out*]]
set last [place_pin_row $west west $west_layer [expr {$core_y0 + $track_pitch_y}] $west_pin_tracks]
puts [format "flow: west pins from %.2f to %.2f um, the south strip ends at %.2f um" [expr {$core_y0 + $track_pitch_y}] \
    [expr {$last - $west_pin_tracks * $track_pitch_y}] [expr {$block_y0 - $macro_halo_y}]]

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
