VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO npml_tile
  CLASS BLOCK ;
  SIZE 20.000 BY 10.000 ;
  PIN sin_valid
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.096 1.024 ;
    END
  END sin_valid
  PIN sout_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 19.904 1.096 20.000 1.120 ;
    END
  END sout_valid
  PIN sin_slot[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.096 2.024 ;
    END
  END sin_slot[0]
  PIN sout_slot[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 19.904 2.144 20.000 2.168 ;
    END
  END sout_slot[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.000 0.096 3.024 ;
    END
  END scan_in[0]
END npml_tile
END LIBRARY
