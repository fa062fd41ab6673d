VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1630080 815040 ) ;
COMPONENTS 3 ;
    - u_data0 RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 0 478580 ) N ;
    - u_data1 RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 845120 478580 ) N ;
    - u_tag RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 422800 259800 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 2000 )
        + FIXED ( 815040 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 400320 0 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ;
    - req_valid ( PIN req_valid ) ;
END NETS
END DESIGN
