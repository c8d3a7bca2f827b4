VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1500000 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 34020 FS DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_ring.u_bank_0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100000 30240 ) E ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 1000000 500000 ) N ;
    - flop_1 sg13g2_dfrbpq_1 + PLACED ( 1100000 500000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 500 )
        + PLACED ( 1800000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 500 )
        + PLACED ( 1850000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 500 )
        + PLACED ( 1900000 1500000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -120 0 ) ( 120 500 )
        + PLACED ( 1000000 1500000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
