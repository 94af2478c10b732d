VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 10000 ) ;
COMPONENTS 18 ;
- clkbuf_leaf_0 BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- scan_en_buffer BUFx2_ASAP7_75t_R + PLACED ( 1000 1620 ) N ;
- u_near SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
- spare_000_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 8000 1080 ) N ;
- spare_000_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 8000 1350 ) FS ;
- spare_000_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 8324 1350 ) FS ;
- spare_000_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 8486 1350 ) FS ;
- spare_000_tie TIELOx1_ASAP7_75t_R + FIXED ( 8648 1350 ) FS ;
- spare_001_sdfhx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 100000 1080 ) N ;
- spare_001_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 100000 1350 ) FS ;
- spare_001_invx1_0 INVx1_ASAP7_75t_R + FIXED ( 100324 1350 ) FS ;
- spare_001_tie TIELOx1_ASAP7_75t_R + FIXED ( 100486 1350 ) FS ;
- u_far SDFHx1_ASAP7_75t_L + PLACED ( 104000 1080 ) N ;
- u_left_1 INVx1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
- u_left_2 INVx1_ASAP7_75t_R + PLACED ( 2162 1350 ) FS ;
- u_se_invert INVx1_ASAP7_75t_R + PLACED ( 1500 1620 ) N ;
- u_link_1 INVx1_ASAP7_75t_R + PLACED ( 50000 1350 ) FS ;
- u_link_2 INVx1_ASAP7_75t_R + PLACED ( 50162 1350 ) FS ;
END COMPONENTS
PINS 4 ;
- pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 0 ) ( 9 100 ) + PLACED ( 1000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 0 ) ( 9 100 ) + PLACED ( 2000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -9 0 ) ( 9 100 ) + PLACED ( 3000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -9 0 ) ( 9 100 ) + PLACED ( 110000 0 ) N ;
END PINS
NETS 15 ;
- pix_clk ( PIN pix_clk ) ( clkbuf_leaf_0 A ) + USE CLOCK ;
- clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( u_near CLK ) ( spare_000_sdfhx1_0 CLK ) ( spare_001_sdfhx1_0 CLK ) ( u_far CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
- scan_en_buffered ( scan_en_buffer Y ) ( u_near SE ) ( spare_000_sdfhx1_0 SE ) ( u_se_invert A ) ( u_far SE ) + USE SIGNAL ;
- scan_en_inverted ( u_se_invert Y ) ( spare_001_sdfhx1_0 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_near SI ) + USE SIGNAL ;
- chain_1 ( u_near QN ) ( spare_000_sdfhx1_0 SI ) ( u_left_1 A ) + USE SIGNAL ;
- chain_2 ( spare_000_sdfhx1_0 QN ) ( u_link_1 A ) + USE SIGNAL ;
- chain_2_inverted ( u_link_1 Y ) ( u_link_2 A ) + USE SIGNAL ;
- chain_2_delayed ( u_link_2 Y ) ( spare_001_sdfhx1_0 SI ) + USE SIGNAL ;
- chain_3 ( spare_001_sdfhx1_0 QN ) ( u_far SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_far QN ) + USE SIGNAL ;
- logic_1 ( u_left_1 Y ) ( u_left_2 A ) ( u_near D ) ( u_far D ) + USE SIGNAL ;
- spare_000_tie_lo ( spare_000_tie L ) ( spare_000_sdfhx1_0 D ) ( spare_000_nand2x1_0 A ) ( spare_000_invx1_0 A ) ( spare_000_invx1_1 A ) + USE SIGNAL ;
- spare_001_tie_lo ( spare_001_tie L ) ( spare_001_sdfhx1_0 D ) ( spare_001_nand2x1_0 A ) ( spare_001_nand2x1_0 B ) ( spare_001_invx1_0 A ) ( spare_000_nand2x1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
