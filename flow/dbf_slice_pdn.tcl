# Slice power grid

source flow/common.tcl

read_libraries
read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets: cells, SRAM periphery and array, and the tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAM block and the tile column from the placed macros
set block_x0 {}
set tile_x0 {}
set tile_x1 {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] \
        $sram_master {set block_x0 [expr {$block_x0 eq "" ? [$box xMin] : min($block_x0, [$box xMin])}]} \
        $tile_master {set tile_x0 [$box xMin]; set tile_x1 [$box xMax]}
}
set core [$block getCoreArea]
proc from_core {x} {
    set block [ord::get_db_block]
    expr {double($x - [[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}
}
set set_width [expr {2 * $strap_width + $strap_spacing}]

# Core grid: Metal1 rails under the cells and TopMetal1 straps, which are the slice's supply pins
define_pdn_grid -name slice_grid -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid slice_grid -layer Metal1 -width $rail_width -followpins

# SRAM block: five sets in every pair pitch, counted from the pair's west edge, four over the SRAMs and one in
# the channel
foreach offset $strap_offsets {
    add_pdn_stripe -grid slice_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
        -pitch $pair_pitch -offset [expr {[from_core $block_x0] + $offset}] -number_of_straps $pairs_per_row \
        -starts_with POWER
}
add_pdn_stripe -grid slice_grid -layer TopMetal1 -width $channel_strap_width -spacing $channel_strap_spacing \
    -pitch $pair_pitch -offset [expr {[from_core $block_x0] + $channel_strap_offset}] -number_of_straps $pairs_per_row \
    -starts_with POWER

# Tile column: sets spread evenly, each centred in its share of the width
set column_width [expr {double($tile_x1 - $tile_x0) / $dbu}]
set tile_strap_pitch [expr {$column_width / $tile_strap_sets}]
add_pdn_stripe -grid slice_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $tile_strap_pitch -offset [expr {[from_core $tile_x0] + ($tile_strap_pitch - $set_width) / 2}] \
    -number_of_straps $tile_strap_sets -starts_with POWER

# Side channels: one set centred in each
set block_x1 [expr {$block_x0 + round(($pairs_per_row * $pair_pitch - $sram_gap) * $dbu)}]
set core_width [expr {double([$core dx]) / $dbu}]
foreach centre [list [expr {([from_core $block_x1] + [from_core $tile_x0]) / 2}] \
        [expr {([from_core $tile_x1] + $core_width) / 2}]] {
    add_pdn_stripe -grid slice_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
        -pitch $core_width -offset [expr {$centre - $set_width / 2}] -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid slice_grid -layers {Metal1 TopMetal1}

# SRAMs: their Metal4 stripes run east to west once turned, and the straps cross them with via stacks
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}

# Tiles: their Metal5 straps are their supply pins
define_pdn_grid -name tile_grid -macro -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}

pdngen

# Collect the via centres of each supply net
set via_centres {}
foreach name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                lappend centres [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
    }
    dict set via_centres $name $centres
}

# Stop on a macro supply pin that no via reaches
set bare {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set inside {}
        foreach centre [dict get $via_centres [[$iterm getNet] getName]] {
            lassign $centre x y
            if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
                lappend inside $centre
            }
        }
        set vias 0
        foreach shape [$iterm getGeometries] {
            set box [lindex $shape 1]
            foreach centre $inside {
                lassign $centre x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {!$vias} {
            lappend bare "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $bare]} {
    error "flow: supply pins without a via: $bare"
}
puts "flow: every macro supply pin has vias to the straps"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
