VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN veq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 488000 282000 ) ;
COMPONENTS 7 ;
    - u_slice0 veq_slice + FIXED ( 22000 140000 ) N ;
    - u_slice1 veq_slice + FIXED ( 336000 140000 ) N ;
    - u_slice2 veq_slice + FIXED ( 336000 0 ) N ;
    - u_slice3 veq_slice + FIXED ( 22000 0 ) S ;
    - u_adapt veq_adapt + FIXED ( 166000 206000 ) N ;
    - u_adc rx_adc + FIXED ( 174000 0 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 168000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - tx_out_data[0] + NET tx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 487958 200012 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 487958 60012 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 244012 281958 ) N ;
END PINS
END DESIGN
