# Abstract of caracal_frm cut to its pin cl_clk and one obstruction, with the
# square outline's name and die. The files check must fail on it in a set of
# caracal_frm views.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO caracal_frm_square
  FOREIGN caracal_frm_square 0 0 ;
  CLASS BLOCK ;
  SIZE 134.568 BY 134.46 ;
  PIN cl_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.16 0 98.184 0.084 ;
    END
  END cl_clk
  OBS
    LAYER M1 ;
     RECT  0 0 134.568 134.46 ;
  END
END caracal_frm_square
END LIBRARY
