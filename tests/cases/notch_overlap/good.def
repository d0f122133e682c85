VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN notch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 46000 24000 ) ;
COMPONENTS 7 ;
    - u_left notch_block + FIXED ( 2000 2000 ) N ;
    - u_right notch_block + FIXED ( 24000 2000 ) FN ;
    - u_pocket_a BUFx2_ASAP7_75t_R + PLACED ( 14500 2500 ) N ;
    - u_pocket_b BUFx2_ASAP7_75t_R + PLACED ( 21500 9500 ) N ;
    - u_pocket_c BUFx2_ASAP7_75t_R + PLACED ( 24200 5000 ) N ;
    - u_spine BUFx2_ASAP7_75t_R + PLACED ( 22900 15000 ) N ;
    - u_edge BUFx2_ASAP7_75t_R + PLACED ( 14000 3000 ) N ;
END COMPONENTS
END DESIGN
