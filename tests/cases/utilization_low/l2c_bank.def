VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1656000 827820 ) ;
COMPONENTS 11 ;
    - u_data0 RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 43200 491680 ) N ;
    - u_data1 RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 828320 491680 ) N ;
    - u_tag RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 435760 272760 ) FS ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 100000 30240 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 120000 30240 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 140000 30240 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 160000 30240 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 180000 30240 ) N ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 200000 30240 ) N ;
    - flop6 sg13g2_sdfrbpq_1 + PLACED ( 220000 30240 ) N ;
    - flop7 sg13g2_sdfrbpq_1 + PLACED ( 240000 30240 ) N ;
END COMPONENTS
END DESIGN
