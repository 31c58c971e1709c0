VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_track ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 995040 521640 ) ;
COMPONENTS 5 ;
    - u_tile_buffer.u_reference_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 330300 ) FS ;
    - u_tile_buffer.u_search_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 900000 250000 ) N ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 900000 260000 ) N ;
    - u_second sg13g2_sdfrbpq_1 + PLACED ( 920000 260000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + PLACED ( 994940 239820 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 994940 280140 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 994940 275100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 994940 290220 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + PLACED ( 994940 300300 ) N ;
    - llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 994940 20160 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( u_gate CLK ) ;
    - gated ( u_gate GCLK ) ( u_first CLK ) ( u_second CLK ) ;
    - scan_en ( PIN scan_en ) ( u_gate SCE ) ( u_first SCE ) ( u_second SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) ;
    - chain ( u_first Q ) ( u_second SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second Q ) ;
    - llr_valid ( PIN llr_valid ) ;
END NETS
END DESIGN
