VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 960000 860000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1980 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1980 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 98280 N DO 1980 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - g_channel[0].u_channel.u_ram_west.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10002 102060 ) W ;
    - g_channel[0].u_channel.u_ram_east.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 186970 102060 ) N ;
    - u_tile0 dbf_tile + FIXED ( 20160 11340 ) S ;
    - u_feeder.samples[0] sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - u_feeder.samples[1] sg13g2_sdfrbpq_1 + PLACED ( 147840 98280 ) N ;
    - tie_0 sg13g2_tielo + PLACED ( 480000 7560 ) FS ;
END COMPONENTS
PINS 4 ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 50400 ) N ;
    - pso_data[0] + NET pso_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100320 360 ) N ;
    - psi_data[0] + NET psi_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900480 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 60480 ) N ;
END PINS
NETS 4 ;
    - smp_data[0] ( PIN smp_data[0] ) ( u_feeder.samples[0] D ) ;
    - psi_data[0] ( PIN psi_data[0] ) ( u_feeder.samples[1] D )
      + ROUTED TopMetal2 ( 900480 360 ) ( 900480 20000 ) ;
    - pso_data[0] ( PIN pso_data[0] ) ( u_feeder.samples[1] Q ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( tie_0 L_LO ) ;
END NETS
END DESIGN
