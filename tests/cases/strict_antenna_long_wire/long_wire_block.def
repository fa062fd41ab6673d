VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN long_wire_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1001440 11340 ) ;
COMPONENTS 2 ;
    - u_inverter sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u_diode sg13g2_antennanp
      + PLACED ( 1000000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - long_wire ( u_inverter A )
      ( u_diode A ) + USE SIGNAL
      + ROUTED Metal2 ( 468 1685 ) ( 999355 * )
      NEW Metal3 ( 999355 1685 ) ( 1000680 * ) ( * 2380 ) ;
    - inverter_out ( u_inverter Y ) + USE SIGNAL ;
END NETS
END DESIGN
