VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60480 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - root sg13g2_buf_8 + PLACED ( 9600 30240 ) N ;
    - branch sg13g2_buf_4 + PLACED ( 81600 30240 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 90240 34020 ) FS ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 90240 26460 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 2000 )
        + FIXED ( 12000 0 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( root A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 12000 0 ) ( * 32000 ) ;
    - root_out ( root X ) ( branch A ) + USE CLOCK
      + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 14000 32000 ) ( 82500 * ) ;
    - leaf ( branch X ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 84000 31000 ) ( 91000 * )
      NEW Metal2 ( 91000 28000 ) ( * 36000 ) ;
END NETS
END DESIGN
