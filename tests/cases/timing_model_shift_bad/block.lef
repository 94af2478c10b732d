VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO timing_model_shift_bad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN timing_model_shift_bad 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 5.388 0 5.412 0.084 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.688 0 2.712 0.084 ;
    END
  END scan_en
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.388 0.084 5.412 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.716 5.388 10.8 5.412 ;
    END
  END dout
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
  END
END timing_model_shift_bad

END LIBRARY
