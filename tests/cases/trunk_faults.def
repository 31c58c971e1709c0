VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_faults ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
NONDEFAULTRULES 2 ;
- trunk_double
  + LAYER Metal1 WIDTH 160 SPACING 180
  + LAYER Metal2 WIDTH 200 SPACING 210
  + LAYER Metal3 WIDTH 200 SPACING 210
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 1640 SPACING 1640 ;
- trunk_narrow_space
  + LAYER Metal1 WIDTH 160 SPACING 180
  + LAYER Metal2 WIDTH 200 SPACING 210
  + LAYER Metal3 WIDTH 200 SPACING 210
  + LAYER Metal4 WIDTH 400 SPACING 210
  + LAYER Metal5 WIDTH 400 SPACING 210
  + LAYER TopMetal1 WIDTH 1640 SPACING 1640 ;
END NONDEFAULTRULES
COMPONENTS 8 ;
- u_root sg13g2_buf_8 + PLACED ( 10080 18900 ) N ;
- u_leaf sg13g2_buf_8 + PLACED ( 30240 18900 ) N ;
- u_inv sg13g2_inv_4 + PLACED ( 30240 26460 ) N ;
- u_gate sg13g2_slgcp_1 + PLACED ( 40320 11340 ) N ;
- u_flop0 sg13g2_dfrbp_1 + PLACED ( 45120 18900 ) N ;
- u_flop1 sg13g2_dfrbp_1 + PLACED ( 45120 26460 ) N ;
- u_axi_root sg13g2_buf_8 + PLACED ( 10080 30240 ) N ;
- u_flop2 sg13g2_dfrbp_1 + PLACED ( 30240 34020 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER Metal4 ( -200 0 ) ( 200 400 ) + FIXED ( 1000 0 ) N ;
- clk_axi + NET clk_axi + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER Metal4 ( -200 0 ) ( 200 400 ) + FIXED ( 3000 0 ) N ;
END PINS
NETS 6 ;
- clk_core ( PIN clk_core ) ( u_root A ) + USE CLOCK + NONDEFAULTRULE trunk_double
  + ROUTED Metal4 ( 1000 200 ) ( * 20000 )
    NEW Metal5 ( 1000 20000 ) ( 11040 * ) Via4_YX
    NEW Metal4 ( 11040 20000 ) Via3_YX
    NEW Metal3 ( 11040 20000 ) Via2_YX
    NEW Metal2 ( 11040 20000 ) Via1_YX
    NEW Metal4 ( 1000 20000 ) Via4_YX ;
- n_root ( u_root X ) ( u_leaf A ) ( u_gate CLK ) + USE CLOCK + NONDEFAULTRULE trunk_double
  + ROUTED Metal5 ( 15500 19700 ) ( 31200 * )
    NEW Metal3 ( 31200 19700 ) ( * 12500 ) ( 41000 * ) ;
- n_leaf ( u_leaf X ) ( u_inv A ) + USE CLOCK
  + ROUTED Metal4 ( 35700 19700 ) ( * 27200 ) ;
- n_inv ( u_inv Y ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE CLOCK
  + ROUTED Metal2 ( 31500 27200 ) ( 45600 * )
    NEW Metal2 ( 45600 27200 ) ( * 19700 ) ;
- clk_axi ( PIN clk_axi ) ( u_axi_root A ) + USE CLOCK + NONDEFAULTRULE trunk_narrow_space
  + ROUTED Metal4 ( 3000 200 ) ( * 31000 ) ( 11040 * ) ;
- n_axi ( u_axi_root X ) ( u_flop2 CLK ) + USE CLOCK
  + ROUTED Metal2 ( 15500 31000 ) ( 30700 * ) ( * 34800 ) ;
END NETS
END DESIGN
