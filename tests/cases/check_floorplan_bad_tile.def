VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npml_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 2 ;
    - stage_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - out_inv INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - sin_valid + NET sin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 21552 5004 ) N ;
    - sout_valid + NET sout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -48 -12 ) ( 48 12 )
        + PLACED ( 21552 6012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 3012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 21552 3012 ) N ;
END PINS
NETS 4 ;
    - sin_valid ( PIN sin_valid ) ( stage_reg D ) ;
    - sout_valid ( PIN sout_valid ) ( out_inv Y ) ;
    - stage_q ( stage_reg QN ) ( out_inv A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
