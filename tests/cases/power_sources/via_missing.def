VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44000 28000 ) ;
COMPONENTS 2 ;
    - u_north part + FIXED ( 10000 20000 ) N ;
    - u_south part + FIXED ( 10000 0 ) S ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 12308 20000 ) ( * 28000 )
      NEW M6 0 + SHAPE STRIPE ( 12308 25577 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 22308 20000 ) ( * 28000 )
      NEW M6 0 + SHAPE STRIPE ( 22308 25577 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 32308 20000 ) ( * 28000 )
      NEW M6 0 + SHAPE STRIPE ( 32308 25577 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 32308 0 ) ( * 8000 )
      NEW M6 0 + SHAPE STRIPE ( 32308 2423 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 22308 0 ) ( * 8000 )
      NEW M7 544 + SHAPE STRIPE ( 12308 0 ) ( * 8000 )
      NEW M6 0 + SHAPE STRIPE ( 12308 2423 ) via6_7_544_288_4_7_78_78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 11692 20000 ) ( * 28000 )
      NEW M6 0 + SHAPE STRIPE ( 11692 22877 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 21692 20000 ) ( * 28000 )
      NEW M6 0 + SHAPE STRIPE ( 21692 22877 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 31692 20000 ) ( * 28000 )
      NEW M6 0 + SHAPE STRIPE ( 31692 22877 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 31692 0 ) ( * 8000 )
      NEW M6 0 + SHAPE STRIPE ( 31692 5123 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 21692 0 ) ( * 8000 )
      NEW M6 0 + SHAPE STRIPE ( 21692 5123 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 11692 0 ) ( * 8000 )
      NEW M6 0 + SHAPE STRIPE ( 11692 5123 ) via6_7_544_288_4_7_78_78 ;
END SPECIALNETS
END DESIGN
