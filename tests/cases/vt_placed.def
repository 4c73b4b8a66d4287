VERSION 5.8 ;
DESIGN vt_placed ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
