VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN portia_lsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 22 ;
    - u_mesh_store/g_class[0].g_camera[0].u_ram/u_macro fakeram_256x64 + PLACED ( 5400 150000 ) FN ;
    - u_mesh_store/g_class[0].g_camera[1].u_ram/u_macro fakeram_256x64 + PLACED ( 22120 150000 ) N ;
    - u_mesh_store/g_class[0].g_camera[2].u_ram/u_macro fakeram_256x64 + PLACED ( 50840 150000 ) FN ;
    - u_mesh_store/g_class[0].g_camera[3].u_ram/u_macro fakeram_256x64 + PLACED ( 67560 150000 ) N ;
    - u_mesh_store/g_class[1].g_camera[0].u_ram/u_macro fakeram_256x64 + PLACED ( 96280 150000 ) FN ;
    - u_mesh_store/g_class[1].g_camera[1].u_ram/u_macro fakeram_256x64 + PLACED ( 113000 150000 ) N ;
    - u_mesh_store/g_class[1].g_camera[2].u_ram/u_macro fakeram_256x64 + PLACED ( 141720 150000 ) FN ;
    - u_mesh_store/g_class[1].g_camera[3].u_ram/u_macro fakeram_256x64 + PLACED ( 158440 150000 ) W ;
    - u_mesh_store/g_class[2].g_camera[0].u_ram/u_macro fakeram_256x64 + PLACED ( 5400 5400 ) FN ;
    - u_mesh_store/g_class[2].g_camera[1].u_ram/u_macro fakeram_256x64 + PLACED ( 22120 5400 ) N ;
    - u_mesh_store/g_class[2].g_camera[2].u_ram/u_macro fakeram_256x64 + PLACED ( 50840 5400 ) FN ;
    - u_mesh_store/g_class[2].g_camera[3].u_ram/u_macro fakeram_256x64 + PLACED ( 67560 5400 ) N ;
    - u_mesh_store/g_class[3].g_camera[0].u_ram/u_macro fakeram_256x64 + PLACED ( 96280 5400 ) FN ;
    - u_mesh_store/g_class[3].g_camera[1].u_ram/u_macro fakeram_256x64 + PLACED ( 113000 5400 ) N ;
    - u_mesh_store/g_class[3].g_camera[2].u_ram/u_macro fakeram_256x64 + PLACED ( 141720 5400 ) FN ;
    - u_mesh_store/g_class[3].g_camera[3].u_ram/u_macro fakeram_256x64 + PLACED ( 158440 5400 ) N ;
    - u_stats/g_part[0].u_ram/u_macro fakeram7_128x64 + PLACED ( 5400 60000 ) N ;
    - u_stats/g_part[1].u_ram/u_macro fakeram7_128x64 + PLACED ( 22400 60000 ) N ;
    - u_stats/g_part[2].u_ram/u_macro fakeram7_128x64 + PLACED ( 39400 60000 ) N ;
    - u_stats/g_part[3].u_ram/u_macro fakeram7_128x64 + PLACED ( 56400 60000 ) N ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 40000 148920 ) N ;
    - chain_last SDFHx1_ASAP7_75t_R + PLACED ( 100000 100170 ) N ;
END COMPONENTS
PINS 6 ;
    - pix_clk + NET pix_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
    - noc_clk + NET noc_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 200000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 110000 0 ) N ;
    - s_pix_tvalid + NET s_pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 5400 5400 ) ( 194600 5400 )
      NEW M6 288 + SHAPE STRIPE ( 5400 35400 ) ( 194600 35400 )
      NEW M6 288 + SHAPE STRIPE ( 5400 65400 ) ( 194600 65400 )
      NEW M6 288 + SHAPE STRIPE ( 5400 95400 ) ( 194600 95400 )
      NEW M6 288 + SHAPE STRIPE ( 5400 125400 ) ( 194600 125400 )
      NEW M6 288 + SHAPE STRIPE ( 5400 155400 ) ( 194600 155400 )
      NEW M6 288 + SHAPE STRIPE ( 5400 185400 ) ( 194600 185400 )
      ;
END SPECIALNETS
NETS 7 ;
    - pix_clk ( PIN pix_clk ) ( chain_first CLK ) ;
    - noc_clk ( PIN noc_clk ) ( chain_last CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_last SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - chain_link ( chain_first QN ) ( chain_last SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_last QN ) ;
    - s_pix_tvalid ( PIN s_pix_tvalid ) ;
END NETS
END DESIGN
