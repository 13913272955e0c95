VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_classes_dangling ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 4 ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_launch CLK ) ( u_capture CLK ) + USE CLOCK ;
    - launch_q ( u_launch QN ) ( hold1 A ) ( hold2 A ) ;
    - capture_d ( hold1 Y ) ( u_capture D ) ;
    - left_open ( hold2 Y ) ;
END NETS
END DESIGN
