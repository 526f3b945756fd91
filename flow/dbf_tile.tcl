# Tile layout settings

# Floorplan
# The tile stands in the slice's tile column, with its width from the plan and its height from its area
source flow/plan.tcl
set die_width $tile_width
set core_margin_x 2.40
set core_margin_y 3.78
set site_name CoreSite

# The height follows from the area, in whole rows. Scan flops (49 to 64 um2 each), the clock tree and repair
# add about 20% to the synthesis area (187,988 um2 routed from 157,192 on the first tile 860 um wide), and
# that routed area must fill 68% of the core.
set area_growth 1.196
set target_utilization 0.68

# Tracks on the cells' grid, Metal1 to Metal5; nothing routes above Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers Metal2-Metal5
set top_layer Metal5

# Pins
# West edge: the four weight slots on Metal5, each in a gap between the Metal5 straps at the height where the
# top's bus for it arrives over the SRAMs, and the samples and the clock, reset and test group on Metal3 in
# the middle. Slot e of weight_data (bits 32e+31:32e) comes from SRAM 4n+e. The straps alternate VDD and VSS
# every half pitch, and the gaps between them are counted from the south.
set weight_layer Metal5
set weight_gaps {0 2 7 9}
set weight_pin_tracks 1
set sample_layer Metal3
set sample_pin_tracks 2
set control_layer Metal3
set control_pin_tracks 2

# South and north edges: the cascade on Metal4, each output straight above its input, east of the middle so
# that the return from the last tile to the east channel stays short
set psum_layer Metal4
set psum_pin_tracks 2
set psum_centre 0.70
set pin_sides {west {weight_data* sample_load sample_data* core_clk rst_n scan_en test_mode scan_in* scan_out*} south {psum_in_*} north {psum_out_*}}

# Scan: every flip-flop becomes its scan twin, and the chains are stitched after global placement
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_chains 4
set scan_band 20.0

# Power grid: Metal1 rails, Metal4 pairs clear of the cascade pins, Metal5 straps as the supply pins. The
# Metal5 straps run east to west, VDD and VSS in turn every 30 um, and leave gaps of 28 um for the weight pins.
set rail_width 0.44
set metal4_width 2.0
set metal4_spacing 2.0
set metal4_pitch 160.0
set metal4_offset 56.0
set metal5_width 2.0
set metal5_pitch 60.0
set metal5_offset 10.0

# Placement
set place_density 0.70
set dont_use_cells {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Clock tree, with a buffer on every signal port
# The Liberty fanout limit of 8 binds the clock nets and the scan enable tree too
set port_buffers 1
set fanout_limit 8
set cts_cluster_size $fanout_limit
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set cts_max_slew 0.2
set cts_setup_margin 0.10

# Timing repair: margins for what the routed and extracted wires add
set hold_margin 0.03

# Global route
# The global router sees 35% of the Metal2 tracks and half of Metal3, leaving the rest to pin access and detailed routing
set groute_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set groute_setup_margin 0.12
set diode_cell sg13g2_antennanp
set antenna_margin 10
set port_diodes 1

# Detailed route: start only within this slack of the timing targets, and repair setup on the extracted wires
set route_least_slack -0.05
set bottom_routing_layer Metal2
set route_setup_margin 0.05
set route_repair_rounds 3

# ECO on the routed database: repair_design -slew_margin and -cap_margin in percent, repair_timing -setup_margin
# at the slow corner and -hold_margin at the fast one in ns
set eco_slew_margin 0
set eco_cap_margin 0
set eco_setup_margin 0.0
set eco_hold_margin 0.03

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views for the slice: an abstract through the top routing layer, and Liberty from a constraint file without drivers
set views_sdc constraints/dbf_tile_views.sdc

# Checks: placed utilization band, and the pipeline stages of the multiply-add path by register name
set placed_utilization {0.58 0.72}
set routed_utilization {0.675 0.685}
set stage_spread_limit 2.0
set register_fanout_limit 12
set pipeline_registers {operands {samples* weights*} partial {*.real_by_real* *.imag_by_imag* *.real_by_imag* *.imag_by_real*} product {*.product_i* *.product_q*} lane_sum {*.lane_sum_i* *.lane_sum_q*} psum_out {*.data_pipe*}}
