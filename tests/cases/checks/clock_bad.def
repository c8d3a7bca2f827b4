VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 400000 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 2300 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100000 100000 ) N ;
    - clock_buffer_0 sg13g2_buf_1 + PLACED ( 500000 30240 ) N ;
    - clock_buffer_1 sg13g2_buf_1 + PLACED ( 520000 30240 ) N ;
    - capture sg13g2_sdfrbpq_1 + PLACED ( 540000 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -120 0 ) ( 120 500 )
        + PLACED ( 600000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clock_buffer_0 A ) ( capture CLK ) + USE CLOCK ;
    - clock_0 ( clock_buffer_0 X ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_1 ( clock_buffer_1 X ) ( u_macro A_CLK ) + USE CLOCK ;
    - read_data ( u_macro A_DOUT[0] ) ( capture D ) + USE SIGNAL ;
END NETS
END DESIGN
