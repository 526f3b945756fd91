# Slice floorplan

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
if {$pairs != 2 * [dict size $tiles] || $pairs != [llength $pair_columns]} {
    error "flow: each tile needs two SRAM pairs, and each pair a column"
}

# Rows and sites
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tile_master_db [$db findMaster $tile_master]
set tile_real_width [expr {double([$tile_master_db getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master_db getHeight]) / $dbu}]
if {abs($tile_real_width - $tile_width) > 0.01} {
    puts "flow: the tile's view is [format %.2f $tile_real_width] um wide, the plan [format %.2f $tile_width] um"
}

# Width: the SRAM block, the west channel, the tile column and the east channel, on the tracks
proc on_track {value} {
    expr {ceil($value / $::track_pitch_x - 1e-6) * $::track_pitch_x}
}
set core_x0 $core_margin_x
set block_x0 [expr {$core_x0 + $west_margin}]
set block_width [expr {$pairs_per_row * $pair_pitch - $sram_gap}]
set tile_x [on_track [expr {$block_x0 + $block_width + $west_channel}]]
set core_x1 [on_track [expr {$tile_x + $tile_real_width + $east_channel}]]
set die_width [expr {$core_x1 + $core_margin_x}]

# Height: the south strip, then the taller of the SRAM block and the tile column with the strip above it
set core_y0 $core_margin_y
set block_y0 [expr {$core_y0 + $south_strip_rows * $row_height}]
set block_height [expr {2 * $sram_height + $sram_gap}]
set tile_pitch_y [expr {$tile_height + $tile_channel}]
set column_height [expr {[dict size $tiles] * $tile_pitch_y - $tile_channel + $north_strip}]
set rows [expr {int(ceil(($block_y0 - $core_y0 + max($block_height, $column_height)) / $row_height - 1e-6))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "flow: SRAM block %.2f x %.2f um, tile column %.2f x %.2f um, south strip %d rows" \
    $block_width $block_height $tile_real_width $column_height $south_strip_rows]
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

# SRAM block: pair p holds SRAM 2p turned R90 (pins east) and SRAM 2p+1 turned R270 (pins west), so that both
# pin edges face the pair's channel. Pairs 0 to 3 form the lower row, and the channels line up through both rows.
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [expr {$block_x0 + [lindex $pair_columns $pair] * $pair_pitch}]
    set east_x [expr {$west_x + $sram_width + $sram_channel}]
    set y [expr {$block_y0 + ($pair / $pairs_per_row) * ($sram_height + $sram_gap)}]
    place_macro -macro_name [[dict get $srams $pair west] getName] -location [list $west_x $y] -orientation R90 -exact
    place_macro -macro_name [[dict get $srams $pair east] getName] -location [list $east_x $y] -orientation R270 -exact
}

# Tile column, R0, tile 0 at the south, the cascade running north
dict for {number tile} $tiles {
    place_macro -macro_name [$tile getName] -location [list $tile_x [expr {$block_y0 + $number * $tile_pitch_y}]] \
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
        set pin_x {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend pin_x [[$iterm getBBox] xCenter]
            }
        }
        set facing [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
        set away [expr {max(abs([tcl::mathfunc::min {*}$pin_x] - $facing), abs([tcl::mathfunc::max {*}$pin_x] - $facing))}]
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

# Close the gaps between neighbouring pairs and between the two rows to wires below Metal5. A gap is only the
# SRAMs' spacing, and the global router would otherwise take it for a narrow channel.
set tech [$db getTech]
set sram_boxes [lmap inst [concat {*}[lmap sides [dict values $srams] {dict values $sides}]] {$inst getBBox}]
proc close_gap {x0 y0 x1 y1} {
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create [ord::get_db_block] [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    }
}
foreach box $sram_boxes {
    foreach other $sram_boxes {
        set gap_x [expr {[$other xMin] - [$box xMax]}]
        if {$gap_x > 0 && $gap_x < $sram_channel * $dbu / 2 && [$other yMin] == [$box yMin]} {
            close_gap [$box xMax] [$box yMin] [$other xMin] [$box yMax]
        }
        set gap_y [expr {[$other yMin] - [$box yMax]}]
        if {$gap_y > 0 && $gap_y < $sram_channel * $dbu / 2 && [$other xMin] == [$box xMin]} {
            close_gap [$box xMin] [$box yMax] [$box xMax] [$other yMin]
        }
    }
}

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
set west_channel_centre [expr {($block_x0 + $block_width + $tile_x) / 2}]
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
