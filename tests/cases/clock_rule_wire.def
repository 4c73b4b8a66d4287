VERSION 5.8 ;
DESIGN rule_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clock_double
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
NETS 3 ;
    - clk_a ( b0 Y ) ( b1 A ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED M3 TAPER ( 1000 1000 ) ( * 3000 )
      NEW M2 ( 1000 3000 ) ( 5000 * )
      NEW M2 TAPER ( 1000 3000 ) VIA23 ;
    - clk_b ( b1 Y ) ( f0 CLK ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED M2 ( 2000 2000 ) RECT ( 5 -9 23 9 )
      NEW M2 ( 2000 2000 ) ( 2500 * ) ( * 3000 ) ;
    - d ( f0 D ) ( g0 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 9000 * ) ;
END NETS
END DESIGN
