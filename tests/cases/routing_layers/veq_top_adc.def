# Top with signal wires and a via inside the ADC's outline below M8, beside
# one legal landing on an ADC pin and one wire along the outline's north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN veq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
COMPONENTS 6 ;
    - u_adc rx_adc + FIXED ( 20000 10000 ) N ;
    - u_left BUFx2_ASAP7_75t_R + PLACED ( 5000 110160 ) N ;
    - u_right BUFx2_ASAP7_75t_R + PLACED ( 175000 110160 ) N ;
    - u_capture_379 BUFx2_ASAP7_75t_R + PLACED ( 29000 110160 ) N ;
    - u_capture_380 BUFx2_ASAP7_75t_R + PLACED ( 35000 110160 ) N ;
    - u_capture_381 BUFx2_ASAP7_75t_R + PLACED ( 40000 110160 ) N ;
END COMPONENTS
PINS 1 ;
    - rx_in + NET rx_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 100012 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 544 ( 0 50000 ) ( 200000 50000 ) ;
END SPECIALNETS
NETS 5 ;
    - band_hop ( u_left Y ) ( u_right A ) + USE SIGNAL
      + ROUTED M6 ( 10000 99680 ) ( 170000 * ) ;
    - rx_in ( PIN rx_in ) ( u_left A ) + USE SIGNAL
      + ROUTED M4 ( 0 100012 ) ( 170000 * ) ;
    - adc_dout_379 ( u_adc dout[379] ) ( u_capture_379 A ) + USE SIGNAL
      + ROUTED M5 ( 29660 102000 ) ( * 99600 ) ;
    - adc_dout_380 ( u_adc dout[380] ) ( u_capture_380 A ) + USE SIGNAL
      + ROUTED M5 ( 29996 99760 ) ( * * ) VIA56
      NEW M6 ( 29996 99760 ) ( 35000 * ) ;
    - adc_dout_381 ( u_adc dout[381] ) ( u_capture_381 A ) + USE SIGNAL
      + ROUTED M5 ( 30236 99760 ) ( * 101000 ) VIA56
      NEW M6 ( 30236 101000 ) ( 40000 * ) ;
END NETS
END DESIGN
