VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltr_clock_coupled ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48 ;
END NONDEFAULTRULES
NETS 3 ;
    - clk_leaf + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 1000 5000 ) ( 15000 * )
      NEW M5 ( 15000 5000 ) ( * 12000 ) ;
    - eco_slip
      + ROUTED M4 ( 2000 5048 ) ( 12000 * )
      NEW M5 ( 12000 5048 ) ( * 9000 ) ;
    - data_far
      + ROUTED M4 ( 2000 9000 ) ( 12000 * ) ;
END NETS
END DESIGN
