VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN repair_causes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - _000001_ NAND2xp5_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - first_reg SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - second_reg SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 2160 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12960 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - pix_clk ( PIN pix_clk ) ( first_reg CLK ) ( second_reg CLK ) + USE CLOCK ;
    - a ( PIN a ) ( _000001_ A ) + USE SIGNAL ;
    - b ( PIN b ) ( _000001_ B ) + USE SIGNAL ;
    - d ( _000001_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - d_buffered ( rebuffer1 Y ) ( first_reg D ) ( second_reg D ) + USE SIGNAL ;
    - floating ( rebuffer2 A ) + USE SIGNAL ;
    - y ( PIN y ) ( rebuffer2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
