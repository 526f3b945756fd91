# Slice layout settings

source flow/plan.tcl
set site_name CoreSite

# Macro views. The tile's come from its own build, or from the folder that DBF_TILE_VIEWS names.
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tile_master dbf_tile
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tile_views build/dbf_tile
if {[info exists ::env(DBF_TILE_VIEWS)]} {
    set tile_views $::env(DBF_TILE_VIEWS)
}
set macro_lefs [list $sram_views/lef/$sram_master.lef $tile_views/dbf_tile.lef]
set macro_libs [dict create \
    slow [list $tile_views/dbf_tile_slow.lib $sram_views/lib/${sram_master}_slow_1p08V_125C.lib] \
    typ [list $tile_views/dbf_tile_typ.lib $sram_views/lib/${sram_master}_typ_1p20V_25C.lib] \
    fast [list $tile_views/dbf_tile_fast.lib $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Floorplan
# The SRAMs stand in a block at the west side, two rows of four facing pairs, and the tiles in a column at
# the east side, tile 0 at the south. A channel west of the column carries the sample buses up from the
# feeder, and one east of it the partial sums back from the strip above tile 3. A strip along the south edge
# holds the feeder, the psi register, the rounding stage, the pso register and the control block. Widths
# are on the 0.48 um tracks and heights in whole rows.
set core_margin_x 4.80
set core_margin_y 3.78
set west_margin 2.88
set west_channel 90.0
set east_channel 40.32
set north_strip 25.0
set south_strip_rows 18

# The lower row of pairs feeds tiles 0 and 1, the upper row tiles 2 and 3. The upper row runs east to west,
# so that pair p+1 always stands next to pair p and the port B read chain and the address chain take short
# hops.
set pair_columns {0 1 2 3 3 2 1 0}

# Reset synchronizers, each with a bypass multiplexer cell that layout keeps whole
set reset_bypass_count 3

# Keep-outs: rows are cut this far around every macro, which clears the SRAMs' NWell (0.225 um beyond the pin
# edge) by the NWell spacing of 1.8 um. Above and below, that leaves one row free along the tiles' cascade edges
# and the SRAMs' ends.
set macro_halo_x 2.40
set macro_halo_y 2.00
set cascade_margin 10.0

# Tracks on the cells' grid, Metal1 to Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# TopMetal1 tracks at its width plus spacing (1.64 um each). The platform's LEF gives a pitch of 2.28 um, on
# which neighbouring wires would break spacing, so the global router would count tracks that cannot be used.
set top_track_pitch 3.28
set signal_layers Metal2-TopMetal1
set top_layer TopMetal1

# Pins
# South edge, west to east: upstream partial sums, the vector centred below the west channel, partial sums
# out. West edge: clock, reset, control and test, packed from the south end at one track a pin.
set south_layer Metal4
set west_layer Metal3
set psum_pin_tracks 2
set sample_pin_tracks 2
set west_pin_tracks 1
set pin_sides {south {psi_* smp_* pso_*} west {core_clk core_rst_n ctrl_clk ctrl_rst_n ctl_* scan_en test_mode scan_in* scan_out*}}
set south_order {psi_* smp_* pso_*}

# Scan: seven balanced core chains, each with tile chains and top flip-flops, and one chain on ctrl_clk
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_chains 8
set control_chain 7
set tile_chains 4
set tile_chain_length 290
set tile_scan_gate sg13g2_and2_1
set synchronizer_first_stages {*sync.first_stage*}

# Power grid
# TopMetal1 straps run north to south over the whole core and cross the SRAMs' Metal4 stripes and the tiles'
# Metal5 straps. Each pair pitch of the SRAM block holds five VDD and VSS sets, placed from the pair's west
# edge: over the west SRAM's array supply (VDDARRAY!), over its periphery supply (VDD!, within 47 um of the pin
# edge), in the channel, over the east SRAM's periphery and over its array. The rows of pairs line up, so each
# set serves both rows. The set in the channel is narrower, because its via stacks down to the rails close
# vertical tracks there. The tile column gets evenly spaced sets, and each side channel one set.
set rail_width 0.44
set strap_width 5.0
set strap_spacing 4.0
set strap_offsets {25.0 100.0 200.0 275.0}
set channel_strap_width 1.64
set channel_strap_spacing 1.64
set channel_strap_offset 159.51
set tile_strap_sets 8

# Placement: input ports that meet a gate get a buffer of this kind. The test controls are left without one,
# because every mode holds them constant and test_mode reaches the control clock's registers with little
# time to spare.
set place_density 0.60
set port_buffer_cell sg13g2_buf_2
set port_buffer_skip {sg13g2_buf_* sg13g2_dlygate* sg13g2_antennanp}
set unbuffered_ports {scan_en test_mode}
set dont_use_cells {sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Clock tree
# The Liberty fanout limit of 8 binds the clock nets and the scan enable tree too
set fanout_limit 8
set cts_cluster_size $fanout_limit
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set cts_max_slew 0.2
set cts_setup_margin 0.10

# The tree runs about 3.8 mm from the clock pin at the south-west corner to the far corner of the tile column.
# Built from every buffer size it took 20 levels and 3.3 ns of insertion delay, and the 5% derates on that
# cost the port registers 0.35 ns of their input window. Buffers of four times the least drive and up keep it
# to 11 levels and under 2 ns.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_pins {A_CLK B_CLK}

# SRAM clocks come off the register tree through a buffer of their own, this far ahead of the registers that
# capture the SRAM outputs. The tree net may stand up to half an SRAM's height (351 um) along the pair channel
# from the pins' centre, and a little to the side.
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay 0.15
set sram_clock_lead 0.25
set sram_clock_reach 400.0

# Timing repair: hold into the SRAMs needs a wider margin than the cells
set hold_margin 0.10

# Global route
# Metal2 and Metal3 keep 40% of their tracks for pin access and the detailed router, the upper layers 5%.
# The tile's 0.65 on Metal2 left the pair channels, the middle strip and the end columns short of tracks.
set groute_adjustments {Metal2 0.40 Metal3 0.40 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set groute_setup_margin 0.12
set diode_cell sg13g2_antennanp
set antenna_margin 10
set port_diodes 1

# Detailed route
set route_least_slack -0.05
set bottom_routing_layer Metal2
set route_setup_margin 0.05
set route_repair_rounds 3

# ECO on the routed database: repair_design -slew_margin and -cap_margin in percent, repair_timing -setup_margin
# at the slow corner and -hold_margin at the fast one in ns. The wires are final here, so hold keeps the cells'
# margin of 0.03 ns rather than the 0.10 ns that covered the SRAM inputs until routing.
set eco_slew_margin 0
set eco_cap_margin 0
set eco_setup_margin 0.0
set eco_hold_margin 0.03

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views for the chip: Liberty from a constraint file without drivers
set views_sdc constraints/dbf_slice_views.sdc

# Checks: the top's cells over the rows that the macros and keep-outs leave free, the outline's aspect, and
# the floorplan's channels and strips against the settings above
set aspect_ratio {1.45 1.55}
set scan_chain_spread 2
set core_clock core_clk
set control_clock ctrl_clk
set placed_utilization {0.50 0.70}
set routed_utilization {0.61 0.63}
set register_fanout_limit 12
set pipeline_registers {samples {u_feeder.samples*} weights {*pin_word*} psum_in {u_psum_input.psi_data_q*} psum_out {u_psum_output.*}}
