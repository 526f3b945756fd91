# Broken slice abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dbf_slice
  FOREIGN dbf_slice 0 0 ;
  CLASS BLOCK ;
  # Outline smaller than the layout
  SIZE 2700.00 BY 1240.00 ;

  # Output partial sum at the west end, ahead of the input
  PIN pso_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 2.78 0.00 2.98 0.72 ;
    END
  END pso_valid[0]
  PIN psi_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 5.66 0.00 5.86 0.72 ;
    END
  END psi_valid[0]

  # Sample valid on Metal3
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 193.82 0.00 194.02 0.72 ;
    END
  END smp_valid

  # Core clock on the north edge
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 512.30 1239.28 512.50 1240.00 ;
    END
  END core_clk

  # Control clock inside the block
  PIN ctrl_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 600.00 600.00 600.20 600.72 ;
    END
  END ctrl_clk

  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 12.30 3.56 17.30 1236.44 ;
    END
  END VDD

  # Ground strap on TopMetal2
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 3.56 30.00 2696.44 40.00 ;
    END
  END VSS

  # Obstruction through TopMetal2
  OBS
    LAYER Metal1 ;
     RECT 0 0 2700.00 1240.00 ;
    LAYER Metal2 ;
     RECT 0 0 2700.00 1240.00 ;
    LAYER Metal3 ;
     RECT 0 0 2700.00 1240.00 ;
    LAYER Metal4 ;
     RECT 0 0 2700.00 1240.00 ;
    LAYER Metal5 ;
     RECT 0 0 2700.00 1240.00 ;
    LAYER TopMetal1 ;
     RECT 0 0 2700.00 1240.00 ;
    LAYER TopMetal2 ;
     RECT 0 0 2700.00 1240.00 ;
  END
END dbf_slice

END LIBRARY
