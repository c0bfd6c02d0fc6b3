# A cell that no LEF of the kit holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 4 ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 1404 1080 ) N ;
    - u_flop_0 DFFHQNx1_HVT + PLACED ( 1728 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
END COMPONENTS
END DESIGN
