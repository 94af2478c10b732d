VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
- u_root BUFx4_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- u_gate ICGx2_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -32 -32 ) ( 32 32 ) + PLACED ( 0 2500 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK
  + ROUTED M6 ( 0 2500 ) ( 2100 * ) ;
- root_clock ( u_root Y ) ( u_gate CLK ) + USE CLOCK
  + ROUTED M3 ( 3000 2300 ) ( 10000 * ) ;
- gated_clock ( u_gate GCLK ) ( u_flop CLK ) + USE CLOCK
  + ROUTED M6 ( 11000 2500 ) ( * 11000 ) ;
END NETS
END DESIGN
