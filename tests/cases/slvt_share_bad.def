VERSION 5.8 ;
DESIGN slvt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 5 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
