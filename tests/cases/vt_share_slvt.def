# Four of ten logic cells in SLVT, over the 32% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 14 ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 1404 1350 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 1890 1350 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - u_and_0 AND2x2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2000 1620 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 2108 1620 ) N ;
END COMPONENTS
END DESIGN
