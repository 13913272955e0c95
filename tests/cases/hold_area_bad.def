VERSION 5.8 ;
DESIGN hold_area_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 5 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
