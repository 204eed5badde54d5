VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1261920 846720 ) ;
COMPONENTS 3 ;
- u_arb.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 651595 ) N ;
- u_arb.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 415255 ) N ;
- u_index.u_ram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 840480 651595 ) N ;
END COMPONENTS
PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 1261560 28560 ) N ;
- src_valid[0] + NET src_valid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 200160 360 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 300000 360 ) N ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ;
- src_valid[0] ( PIN src_valid[0] ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
