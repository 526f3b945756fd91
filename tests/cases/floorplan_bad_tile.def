VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 22680 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 74 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 74 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 74 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 74 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - samples[0] sg13g2_dfrbpq_1 + PLACED ( 2400 3780 ) N ;
    - samples[1] sg13g2_sdfrbpq_1 + PLACED ( 12000 3780 ) N ;
    - tie_0 sg13g2_tielo + PLACED ( 24000 7560 ) FS ;
END COMPONENTS
PINS 4 ;
    - weight_data[0] + NET weight_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20160 360 ) N ;
    - psum_in_data[0] + NET psum_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 11340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 10080 22320 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 10560 22320 ) N ;
END PINS
NETS 4 ;
    - weight_data[0] ( PIN weight_data[0] ) ( samples[0] D )
      + ROUTED TopMetal1 ( 20160 360 ) ( 20160 5000 ) ;
    - psum_in_data[0] ( PIN psum_in_data[0] ) ( samples[1] D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( samples[1] SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( tie_0 L_LO ) ;
END NETS
END DESIGN
