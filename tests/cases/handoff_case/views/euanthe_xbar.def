# ----------------------------------------------------------------------
# euanthe_xbar.def
# Read-back case placement of one SRAM
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN euanthe_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 2 ;
    - u_ram fakeregfile_128x64 + FIXED ( 10000 5000 ) FN ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
END COMPONENTS
END DESIGN
