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
link_design $level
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

# Find the macros by their masters, SRAMs by channel and side, tiles by their number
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
if {$pairs != 2 * [dict size $tiles]} {
    error "flow: each tile needs two SRAM pairs above it"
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

# Width: the columns beside the SRAM row, on whole sites
set core_x0 $core_margin_x
set row_x0 [expr {$core_x0 + $west_column}]
set row_width [expr {$pairs * $pair_pitch - $sram_gap}]
set core_width [expr {ceil(($west_column + $row_width + $east_column) / $site_width - 1e-6) * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set die_width [expr {$core_x1 + $core_margin_x}]

# Height: the south strip from its cell area, then the tiles, the middle strip and the SRAMs
set keep_out_rows [expr {int(ceil($macro_halo_y / $row_height))}]
set south_rows [expr {int(ceil($south_strip_area / $target_utilization / $core_width / $row_height)) + $keep_out_rows}]
set core_y0 $core_margin_y
set tile_y [expr {$core_y0 + $south_rows * $row_height}]
set sram_y [expr {$tile_y + $tile_height + $middle_strip_rows * $row_height}]
set rows [expr {int(ceil(($sram_y + $sram_height - $core_y0) / $row_height - 1e-6))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "flow: south strip %d rows (%.2f um), middle strip %d rows" $south_rows [expr {$south_rows * $row_height}] \
    $middle_strip_rows]
puts [format "flow: die %.2f x %.2f um (%.3f mm2, aspect %.2f), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
    $core_width [expr {$core_y1 - $core_y0}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $site_name

# Tracks on the cells' grid, and TopMetal1 tracks at its width plus spacing
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set top_track_offset [expr {$top_track_pitch / 2}]
make_tracks TopMetal1 -x_offset $top_track_offset -x_pitch $top_track_pitch -y_offset $top_track_offset -y_pitch $top_track_pitch
set_routing_layers -signal $signal_layers -clock $signal_layers

# SRAM row along the north edge: pair p holds SRAM 2p turned R90 (pins east) and SRAM 2p+1 turned R270
# (pins west), so that both pin edges face the pair's channel
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_x [expr {$row_x0 + $pair * $pair_pitch}]
    set east_x [expr {$west_x + $sram_width + $sram_channel}]
    place_macro -macro_name [[dict get $srams $pair west] getName] -location [list $west_x $sram_y] -orientation R90 -exact
    place_macro -macro_name [[dict get $srams $pair east] getName] -location [list $east_x $sram_y] -orientation R270 -exact
}

# Tiles in one row below, R0, each under its two pairs, the cascade running west to east
dict for {number tile} $tiles {
    place_macro -macro_name [$tile getName] -location [list [expr {$row_x0 + $number * $tile_pitch + $tile_offset}] $tile_y] \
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

# Cut the rows under and around the macros, and keep cells out of the tile channels, where the cascade runs
# straight across
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
for {set number 1} {$number < [dict size $tiles]} {incr number} {
    set west_box [[dict get $tiles [expr {$number - 1}]] getBBox]
    set east_box [[dict get $tiles $number] getBBox]
    create_blockage -region [list [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
        [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]]
}

# Close the gaps between neighbouring pairs to wires below Metal5. A gap is only the SRAMs' spacing, and
# the global router would otherwise take it for a narrow vertical channel.
set tech [$db getTech]
for {set pair 1} {$pair < $pairs} {incr pair} {
    set west_box [[dict get $srams [expr {$pair - 1}] east] getBBox]
    set east_box [[dict get $srams $pair west] getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    }
}

# Keep cells out of the east column beside the SRAM row, so that the rounding stage and the output register
# stay beside the last tile and above their pins
set last_box [[dict get $tiles [expr {[dict size $tiles] - 1}]] getBBox]
create_blockage -region [list [expr {double([$last_box xMax]) / $dbu}] [expr {double([$last_box yMax]) / $dbu}] $core_x1 $core_y1]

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

# South: each sample bit straight below the tile pin that it feeds, the vector's valid, sync and subband ahead
set sample_bits [bus_ports smp_data*]
set width [expr {[llength $sample_bits] / [dict size $tiles]}]
dict for {number tile} $tiles {
    for {set bit 0} {$bit < $width} {incr bit} {
        set iterm [$tile findITerm "sample_data\[$bit\]"]
        set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
        place_pin_row [list [lindex $sample_bits [expr {$number * $width + $bit}]]] south $south_layer $x 1
    }
}
set first_pin [[dict get $tiles 0] findITerm "sample_data\[0\]"]
set first_sample [expr {double([[$first_pin getBBox] xCenter]) / $dbu}]
set heads [concat smp_valid smp_sync [bus_ports smp_subband*]]
set sample_step [expr {$sample_pin_tracks * $track_pitch_x}]
place_pin_row $heads south $south_layer [expr {$first_sample - [llength $heads] * $sample_step}] $sample_pin_tracks

# South, east end: partial sums to the downstream slice
set pso [concat [bus_ports pso_valid*] [bus_ports pso_beam*] [bus_ports pso_data*]]
place_pin_row $pso south $south_layer [expr {$core_x1 - [llength $pso] * $psum_step}] $psum_pin_tracks

# West: the core clock at the middle strip, where its trunk starts, then reset, control and test going north
set west [concat core_clk core_rst_n ctrl_clk ctrl_rst_n ctl_req ctl_we [bus_ports ctl_addr*] [bus_ports ctl_wdata*] \
    ctl_ack ctl_err [bus_ports ctl_rdata*] scan_en test_mode [bus_ports scan_in*] [bus_ports scan_out*]]
set middle_y [expr {($tile_y + $tile_height + $sram_y) / 2}]
place_pin_row $west west $west_layer $middle_y $west_pin_tracks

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
