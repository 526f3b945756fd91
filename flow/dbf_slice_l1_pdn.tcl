# Slice power grid, one-lane derivative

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

# Core grid: Metal1 rails under the cells and TopMetal1 straps north to south over the whole core, which are the
# slice's supply pins
define_pdn_grid -name slice_grid -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid slice_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid slice_grid -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $top_strap_pitch \
    -offset $top_strap_offset -starts_with POWER
add_pdn_connect -grid slice_grid -layers {Metal1 TopMetal1}

# SRAMs: their Metal4 stripes run north to south like the TopMetal1 straps, so Metal5 straps cross both. Every
# VDD strap lands on the periphery supply (VDD!) or on the array supply (VDDARRAY!) in either orientation.
define_pdn_grid -name sram_grid -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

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
