VERSION 5.8 ;
MACRO veq_slice
  CLASS BLOCK ;
  SIZE 130 BY 128 ;
END veq_slice
MACRO veq_adapt
  CLASS BLOCK ;
  SIZE 160 BY 62 ;
END veq_adapt
MACRO rx_adc
  CLASS BLOCK ;
  SIZE 140 BY 90 ;
END rx_adc
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
END LIBRARY
