# Power grid

source flow/common.tcl

read_libraries
read_db $build/2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, Metal4 pairs and Metal5 straps; the Metal5 straps are the pins that the top's TopMetal1 crosses
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile_grid -layer Metal4 -width $metal4_width -spacing $metal4_spacing -pitch $metal4_pitch -offset $metal4_offset
add_pdn_stripe -grid tile_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid tile_grid -layers {Metal1 Metal4}
add_pdn_connect -grid tile_grid -layers {Metal4 Metal5}
pdngen

save_stage 3_pdn
