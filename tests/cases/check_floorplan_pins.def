# Pins of check_floorplan_bad.def with out_clk moved, out_data[0] on M5 and
# out_data[1] FIXED, for the pin comparison of the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
PINS 4 ;
    - in_clk + NET in_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 40000 ) N ;
    - out_clk + NET out_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 12000 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 30000 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 100000 20000 ) N ;
END PINS
END DESIGN
