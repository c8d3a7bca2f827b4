# Block whose spare input reaches no gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unloaded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 2 ;
    - input1 sg13g2_buf_2 + PLACED ( 4800 3780 ) N ;
    - output2 sg13g2_buf_2 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 5000 14400 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 7000 14400 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 720 )
        + PLACED ( 9000 14400 ) N ;
END PINS
NETS 4 ;
    - data_in ( PIN data_in ) ( input1 A ) + USE SIGNAL
      + ROUTED Metal4 ( 5000 14400 ) ( * 5000 ) Via3_XY
      NEW Metal3 ( 5000 5000 ) ( 5200 * ) ;
    - spare_in ( PIN spare_in ) + USE SIGNAL ;
    - link ( input1 X ) ( output2 A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( output2 X ) + USE SIGNAL
      + ROUTED Metal4 ( 9000 14400 ) ( * 5000 ) ;
END NETS
END DESIGN
