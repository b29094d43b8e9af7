VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hornet_sensor
  CLASS BLOCK ;
  FOREIGN hornet_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 14.000 BY 12.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.144 0.192 6.176 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.632 0.192 5.664 ;
    END
  END start
  PIN sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.376 0.192 5.408 ;
    END
  END sel[0]
  PIN sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.120 0.192 5.152 ;
    END
  END sel[1]
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 4.608 14.000 4.640 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 4.864 14.000 4.896 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 5.120 14.000 5.152 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 5.376 14.000 5.408 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 5.632 14.000 5.664 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 5.888 14.000 5.920 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 6.144 14.000 6.176 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 6.400 14.000 6.432 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 6.656 14.000 6.688 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 6.912 14.000 6.944 ;
    END
  END code[9]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 13.808 7.424 14.000 7.456 ;
    END
  END done
  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.432 0.000 2.720 12.000 ;
        RECT 8.832 0.000 9.120 12.000 ;
    END
  END VDD_SNS
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.992 0.000 5.280 12.000 ;
        RECT 11.392 0.000 11.680 12.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 12.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 14.000 12.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 14.000 12.000 ;
  END
END hornet_sensor

END LIBRARY
