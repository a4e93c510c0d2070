VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_off_list ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_small INVxp33_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
