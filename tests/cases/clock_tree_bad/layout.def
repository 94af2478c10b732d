VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 20000 ) ;
COMPONENTS 3 ;
- u_root BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- u_near DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
- u_far DFFHQNx1_ASAP7_75t_L + PLACED ( 1200000 2160 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M2 ( 0 -9 ) ( 100 9 ) + PLACED ( 0 2340 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK
  + ROUTED M2 ( 0 2340 ) ( 2027 * ) VIA12 ;
- root_clock ( u_root Y ) ( u_near CLK ) ( u_far CLK ) + USE CLOCK
  + ROUTED M2 ( 2243 2340 ) VIA12
  NEW M2 ( 2243 2340 ) ( 5108 * ) VIA12
  NEW M2 ( 5108 2340 ) ( 1200108 * ) VIA12 ;
END NETS
END DESIGN
