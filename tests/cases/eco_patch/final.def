VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 17 ;
    - _10_ AND3x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _20_ INVx2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - _12_ XOR2x2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - _13_ AND3x1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - _14_ NAND2x1_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
    - _15_ INVx1_ASAP7_75t_L + PLACED ( 3780 1620 ) N ;
    - _16_ INVx1_ASAP7_75t_L + PLACED ( 8100 1620 ) N ;
    - _17_ AND2x2_ASAP7_75t_L + PLACED ( 8640 1350 ) FS ;
    - r1_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - r2_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - r3_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - r4_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - u_enable.en_leaf_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3780 2970 ) N ;
    - u_enable.en_leaf_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 2970 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
