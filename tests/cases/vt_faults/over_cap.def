VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
- u_a INVx1_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
- u_b NAND2xp33_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
- u_c INVx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
END COMPONENTS
END DESIGN
