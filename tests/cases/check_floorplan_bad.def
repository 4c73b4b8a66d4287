# ----------------------------------------------------------------------
# check_floorplan_bad.def
# Floorplan that breaks the keep-out, macro and pin rules
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN euanthe_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ram fakeregfile_128x64 + FIXED ( 30000 20000 ) W ;
    - stray DFFHQNx1_ASAP7_75t_R + PLACED ( 95000 75000 ) N ;
END COMPONENTS
PINS 4 ;
    - in_clk + NET in_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 40000 ) N ;
    - out_clk + NET out_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 30000 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 20000 ) N ;
END PINS
NETS 4 ;
    - in_clk ( PIN in_clk ) ;
    - out_clk ( PIN out_clk ) ;
    - out_data[0] ( PIN out_data[0] ) ;
    - out_data[1] ( PIN out_data[1] ) ;
END NETS
END DESIGN
