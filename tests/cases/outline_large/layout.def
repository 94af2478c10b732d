VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_large ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 160000 ) ;
COMPONENTS 2 ;
    - u_buffer BUFx4_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
END COMPONENTS
END DESIGN
